# ECOs of the top level
#
# The top as released in 1.2 (superion_fbc) stays frozen: make builds it from
# rtl/ and flow/ like every level. Each folder eco/NN-name/ holds one ECO, and
# make applies them in the order of their names:
#   rtl.patch, bench.patch  the change to the RTL and to the bench, for patch -p1
#   design.json             the design file of the patched copy and its bench
#   settings.mk             the reason of its [frozen] exceptions, options of
#                           flow/eco_patch.py, the net span above which a new
#                           gate drives through a buffer, and the grid of a
#                           spare field where it places one
#   spares.tcl              the spare field's cells, where it places one
#   frozen.toml             the [frozen] table, written by flow/frozen_except.py
# An ECO applies every patch up to its own to a fresh copy of rtl/ and tb/ in
# build/eco/NN-name/src, synthesizes the copy, and runs the scripted ECO stage
# on the routed layout of the ECO before it (the first ECO on the top's own),
# in a flow variant of its own name. signoff/superion_fbc_eco.toml signs off
# the last one.

ECO_NAMES := $(sort $(notdir $(wildcard eco/[0-9]*)))
ECO_LAST := $(lastword $(ECO_NAMES))
ECO_LEVEL := superion_fbc

eco_build = build/eco/$(1)
eco_results = $(LAYOUT_HOME)/$(ECO_LEVEL)/results/$(LAYOUT_PLATFORM)/$(ECO_LEVEL)/$(1)
eco_reports = $(LAYOUT_HOME)/$(ECO_LEVEL)/reports/$(LAYOUT_PLATFORM)/$(ECO_LEVEL)/$(1)
# The ECOs up to and including one, and the start of one: the ECO before it, or the top's own layout
eco_upto = $(shell printf '%s\n' $(ECO_NAMES) | sed '/^$(1)$$/q')
eco_before = $(lastword $(filter-out $(1),$(call eco_upto,$(1))))
eco_start_variant = $(or $(call eco_before,$(1)),base)
eco_start_target = $(if $(call eco_before,$(1)),layout-eco-$(call eco_before,$(1)),layout-final-$(ECO_LEVEL))
eco_json = eco/$(1)/design.json
# New cells and nets of a later ECO carry its number, because its start
# holds the names of the ECOs before it
eco_prefix = $(if $(call eco_before,$(1)),eco$(firstword $(subst -, ,$(1)))_,eco_)
eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call eco_json,$(1)))

ECO_LEFS := $(CURDIR)/build/scanout_partition/scanout_partition.lef \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)
ECO_PATCH_ARGS := --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

define eco_step

SPARE_COLUMNS :=
SPARE_ROWS :=
FROZEN_REASON :=
PATCH_OPTIONS :=
BUFFER_SPAN :=
TAP_SPAN :=
include eco/$(1)/settings.mk
ECO_SPARE_COLUMNS_$(1) := $$(SPARE_COLUMNS)
ECO_SPARE_ROWS_$(1) := $$(SPARE_ROWS)
ECO_FROZEN_REASON_$(1) := $$(FROZEN_REASON)
ECO_PATCH_OPTIONS_$(1) := $$(PATCH_OPTIONS)
ECO_BUFFER_SPAN_$(1) := $$(BUFFER_SPAN)
ECO_TAP_SPAN_$(1) := $$(TAP_SPAN)
ECO_PREFIX_$(1) := $(call eco_prefix,$(1))

# The patched copy. Files whose content is unchanged keep their dates, so
# that synthesis and the bench build run again only after a change.
eco-src-$(1):
	mkdir -p $(call eco_build,$(1))/src
	set -e; patched=$$$$(mktemp -d $(call eco_build,$(1))/patched.XXXXXX); \
	cp -r rtl tb $$$$patched/; \
	for eco in $(call eco_upto,$(1)); do \
	  for part in rtl bench; do \
	    test -f eco/$$$$eco/$$$$part.patch || { echo "eco: FAIL: eco/$$$$eco/$$$$part.patch is missing"; rm -rf $$$$patched; exit 1; }; \
	    if ! patch -p1 $(ECO_PATCH_ARGS) -d $$$$patched < eco/$$$$eco/$$$$part.patch > $$$$patched.log 2>&1; then \
	      cat $$$$patched.log; rm -rf $$$$patched $$$$patched.log; \
	      echo "eco: FAIL: eco/$$$$eco/$$$$part.patch no longer applies to rtl/ and tb/ (ECO $(1))"; exit 1; \
	    fi; \
	    echo "eco: applied eco/$$$$eco/$$$$part.patch"; \
	  done; \
	done; \
	(cd $$$$patched && find . -type f) | while read -r file; do \
	  cmp -s "$$$$patched/$$$$file" "$(call eco_build,$(1))/src/$$$$file" || \
	    { mkdir -p "$$$$(dirname "$(call eco_build,$(1))/src/$$$$file")" && cp "$$$$patched/$$$$file" "$(call eco_build,$(1))/src/$$$$file"; }; \
	done; \
	(cd $(call eco_build,$(1))/src && find . -type f) | while read -r file; do \
	  test -e "$$$$patched/$$$$file" || rm "$(call eco_build,$(1))/src/$$$$file"; \
	done; \
	rm -rf $$$$patched $$$$patched.log
	@for file in $(call eco_design_files,$(1)); do \
	  test -f $$$$file || { echo "eco: FAIL: $(call eco_json,$(1)) names $$$$file, which the copy lacks"; exit 1; }; \
	done

# The patched copy's netlist, from the top's own synthesis script. It runs
# again only when the content of the copy or of the script changes.
eco-synth-$(1): eco-src-$(1)
	mkdir -p $(call eco_build,$(1))/synth
	sha256sum $(call eco_design_files,$(1)) tools/synth.tcl flow/$(ECO_LEVEL)/func.sdc > $(call eco_build,$(1))/synth/inputs.new
	if cmp -s $(call eco_build,$(1))/synth/inputs.new $(call eco_build,$(1))/synth/inputs.sha256 && [ -s $(call eco_build,$(1))/synth.v ]; then \
		echo "eco: the copy of $(1) is unchanged since its last synthesis, which stands"; \
	else \
		echo "== synthesis of the top after ECO $(1)" && \
		rm -rf $(call eco_build,$(1))/synth/stages $(call eco_build,$(1))/synth/inputs.sha256 $(call eco_build,$(1))/synth.v && \
		set -o pipefail && SYNTH_NETLIST=$(call eco_build,$(1))/synth.v \
		  $(SYNTH) tools/synth.tcl $(ECO_LEVEL) $(call eco_build,$(1))/synth $(call eco_design_files,$(1)) 2>&1 \
		  | tee $(call eco_build,$(1))/synth/synth.log && \
		mv $(call eco_build,$(1))/synth/inputs.new $(call eco_build,$(1))/synth/inputs.sha256; \
	fi

ECO_INPUTS_$(1) = $(call eco_results,$(call eco_start_variant,$(1)))/6_final.odb \
	$(call eco_results,$(call eco_start_variant,$(1)))/6_final.v $(call eco_build,$(1))/synth.v \
	flow/eco_patch.py flow/eco_verify.py flow/common/eco.tcl $(wildcard eco/$(1)/spares.tcl) flow/$(ECO_LEVEL)/config.mk

# The ECO stage on the routed start. It runs again only when the content of
# its inputs changes. The start's DEF is kept for the frozen check, and the
# stage fails unless its list of changes gives the committed [frozen] table.
layout-eco-$(1): $(call eco_start_target,$(1)) eco-synth-$(1)
	mkdir -p $(call eco_results,$(1)) $(call eco_build,$(1))
	sha256sum $$(ECO_INPUTS_$(1)) | sed 's/ .*\//  /' > $(call eco_results,$(1))/inputs.new
	echo "spares $$(ECO_SPARE_COLUMNS_$(1)) $$(ECO_SPARE_ROWS_$(1)) buffer span $$(ECO_BUFFER_SPAN_$(1)) tap span $$(ECO_TAP_SPAN_$(1)) patch options $$(ECO_PATCH_OPTIONS_$(1))" >> $(call eco_results,$(1))/inputs.new
	if cmp -s $(call eco_results,$(1))/inputs.new $(call eco_results,$(1))/inputs.sha256 && [ -e $(call eco_results,$(1))/6_final.gds ]; then \
		echo "eco: inputs of $(1) unchanged since its last run, which stands"; \
	else \
		rm -f $(call eco_results,$(1))/inputs.sha256 $(call eco_results,$(1))/6_final.* && \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-eco-run-$(1) && \
		mv $(call eco_results,$(1))/inputs.new $(call eco_results,$(1))/inputs.sha256; \
	fi
	cp $(call eco_results,$(call eco_start_variant,$(1)))/6_final.def $(call eco_build,$(1))/start.def
	python3 flow/frozen_except.py $(call eco_reports,$(1))/eco_changes.txt $(call eco_build,$(1))/frozen.toml \
		--start $(call eco_build,$(1))/start.def --eco $(1) --prefix $$(ECO_PREFIX_$(1)) --reason '$$(ECO_FROZEN_REASON_$(1))'
	@if ! cmp -s $(call eco_build,$(1))/frozen.toml eco/$(1)/frozen.toml; then \
		echo "eco: the changes of $(1) differ from eco/$(1)/frozen.toml; run make eco-frozen-$(1) and review the difference"; \
		diff eco/$(1)/frozen.toml $(call eco_build,$(1))/frozen.toml | head -20; exit 1; fi

layout-eco-run-$(1):
	cp $(call eco_results,$(call eco_start_variant,$(1)))/6_final.odb $(call eco_results,$(1))/eco_start.odb
	cp $(call eco_results,$(call eco_start_variant,$(1)))/6_final.sdc $(call eco_results,$(1))/eco_start.sdc
	python3 flow/eco_patch.py $(call eco_results,$(call eco_start_variant,$(1)))/6_final.v $(call eco_build,$(1))/synth.v \
		$(call eco_results,$(1))/eco_patch.tcl $(addprefix --lef ,$(ECO_LEFS)) --prefix $$(ECO_PREFIX_$(1)) $$(ECO_PATCH_OPTIONS_$(1))
	$(call layout_make,$(ECO_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		FLOW_VARIANT=$(1) ECO_START=eco_start ECO_PATCH=$(call eco_results,$(1))/eco_patch.tcl ECO_NAME_PREFIX=$$(ECO_PREFIX_$(1)) ECO_BUFFER_SPAN=$$(ECO_BUFFER_SPAN_$(1)) ECO_TAP_SPAN=$$(ECO_TAP_SPAN_$(1)) \
		ECO_SPARES_TCL=$(if $(wildcard eco/$(1)/spares.tcl),$(CURDIR)/eco/$(1)/spares.tcl) SPARE_COLUMNS=$$(ECO_SPARE_COLUMNS_$(1)) SPARE_ROWS=$$(ECO_SPARE_ROWS_$(1))
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$(call layout_make,$(ECO_LEVEL)) FLOW_VARIANT=$(1) do-6_report do-gds
	python3 flow/eco_verify.py $(call eco_build,$(1))/synth.v $(call eco_results,$(1))/6_final.v $(addprefix --lef ,$(ECO_LEFS))
	python3 flow/check_rules.py --lef build/scanout_partition/scanout_partition.lef $(call eco_results,$(1))/6_final.def

# Copy the results for sign-off, as for a level
eco-results-$(1): layout-eco-$(1)
	python3 flow/order_def_wires.py $(call eco_results,$(1))/6_final.def $(call eco_build,$(1))/final.def \
		$(DEF_ORDER_RULES) $(DEF_ORDER_LEFS) $(CURDIR)/build/scanout_partition/scanout_partition.lef
	cp $(call eco_results,$(1))/6_final.gds $(call eco_build,$(1))/final.gds
	cp $(call eco_results,$(1))/6_final.v $(call eco_build,$(1))/final.v

# The hand-off views of the top after this ECO, one corner a session, as the
# flow writes a level's (layout-abstract-<level>)
eco-abstract-$(1): layout-eco-$(1)
	grep -v set_driving_cell $(call eco_results,$(1))/6_final.sdc > $(call eco_results,$(1))/abstract.sdc
	grep -v set_driving_cell $(CURDIR)/flow/$(ECO_LEVEL)/shift.sdc > $(call eco_results,$(1))/abstract_shift.sdc
	: > $(call eco_results,$(1))/abstract_none.sdc
	for corner in slow typ fast; do \
		$(call layout_make,$(ECO_LEVEL)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
			ABSTRACT_SOURCE=6_final CORNERS=$$$$corner || exit 1; \
	done
	for corner in slow typ fast; do \
		$(call layout_make,$(ECO_LEVEL)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_shift_$$$$corner \
			ABSTRACT_SOURCE=6_final ABSTRACT_MODE=shift PARTITION_MODE=shift CORNERS=$$$$corner || exit 1; \
	done
	for view in .lef _slow.lib _typ.lib _fast.lib _shift_slow.lib _shift_typ.lib _shift_fast.lib; do \
		cp $(call eco_results,$(1))/$(ECO_LEVEL)$$$$view $(call eco_build,$(1))/ || exit 1; \
	done

# Write the frozen table again after a reviewed change of the ECO
eco-frozen-$(1):
	cp $(call eco_build,$(1))/frozen.toml eco/$(1)/frozen.toml

.PHONY: eco-src-$(1) eco-synth-$(1) layout-eco-$(1) layout-eco-run-$(1) eco-results-$(1) eco-abstract-$(1) eco-frozen-$(1)
endef

$(foreach eco,$(ECO_NAMES),$(eval $(call eco_step,$(eco))))

# The last ECO under names that don't change from one ECO to the next
ECO_FINAL := $(call eco_build,$(ECO_LAST))
eco: eco-results-$(ECO_LAST)
eco-src: eco-src-$(ECO_LAST)
eco-synth: eco-synth-$(ECO_LAST)
eco-abstract: eco-abstract-$(ECO_LAST)

.PHONY: eco eco-src eco-synth eco-abstract

# The bench on the last ECO's patched copy, as make test-bench runs it on rtl/
ECO_BENCH_SOURCES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(call eco_json,$(ECO_LAST)))

test-bench-eco: eco-src
	$(MAKE) --no-print-directory test-bench BENCH_BUILD=$(ECO_FINAL)/bench BENCH_SOURCES="$(ECO_BENCH_SOURCES)"

.PHONY: test-bench-eco

# Slack of the paths through the registers that the last ECO changed, at the
# slow and fast corners, with the parasitics of a sign-off run. ECO_PATHS_DEF
# and ECO_PATHS_SPEF_DIR name the layout (start or final) and that run's folder.
ECO_PATHS_DEF ?= $(ECO_FINAL)/final.def
ECO_PATHS_SPEF_DIR ?= build/signoff/superion_fbc_eco/parasitics
ECO_PATHS_OUT ?= $(ECO_FINAL)/eco_paths
ECO_PATHS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ECO_LEFS)
eco_paths_srams = $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(1).lib)
ECO_PATHS_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(call eco_paths_srams,slow_1p08V_125C) build/scanout_partition/scanout_partition_slow.lib
ECO_PATHS_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(call eco_paths_srams,fast_1p32V_m55C) build/scanout_partition/scanout_partition_fast.lib
ECO_PATHS_SPEF_slow = slow_1p08V_125C.spef
ECO_PATHS_SPEF_fast = fast_1p32V_m40C.spef

eco-paths:
	mkdir -p $(ECO_PATHS_OUT)
	for corner in slow fast; do \
		ECO_CORNER=$$corner ECO_DEF=$(ECO_PATHS_DEF) ECO_SDC=flow/$(ECO_LEVEL)/func.sdc \
		ECO_SPEF=$(ECO_PATHS_SPEF_DIR)/$$( [ $$corner = slow ] && echo $(ECO_PATHS_SPEF_slow) || echo $(ECO_PATHS_SPEF_fast) ) \
		ECO_LEFS="$(ECO_PATHS_LEFS)" ECO_LIBS="$$( [ $$corner = slow ] && echo $(ECO_PATHS_LIBS_slow) || echo $(ECO_PATHS_LIBS_fast) )" \
		ECO_REGISTERS=$(call eco_results,$(ECO_LAST))/eco_patch_registers.txt ECO_REPORT=$(ECO_PATHS_OUT)/$$corner.tsv \
		openroad -exit -no_splash -threads 1 flow/common/eco_paths.tcl > $(ECO_PATHS_OUT)/$$corner.log 2>&1 || { tail -5 $(ECO_PATHS_OUT)/$$corner.log; exit 1; }; \
		tail -1 $(ECO_PATHS_OUT)/$$corner.log; \
	done

.PHONY: eco-paths
