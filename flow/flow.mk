# Layout flow for both levels

ifndef LAYOUT_PNR
include tools/layout.mk
endif

LAYOUT_LEVELS := scanout_partition superion_fbc
LAYOUT_HOME ?= $(CURDIR)/build/layout
LAYOUT_CORES ?= 8
LAYOUT_PLATFORM := ihp-sg13g2

layout_results = $(LAYOUT_HOME)/$(1)/results/$(LAYOUT_PLATFORM)/$(1)/base

# Views for the extraction that checks each final DEF as OpenROAD reads it
DEF_ORDER_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
DEF_ORDER_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)
layout_sdc = $(or $(LEVEL_SDC),$(CURDIR)/flow/$(1)/func.sdc)
# The top is laid out from release 1.2's netlist and then changed by the ECO
# stage below, so its layout netlist is that release's and not the new one.
layout_netlist = $(or $(LEVEL_NETLIST),$(if $(filter superion_fbc,$(1)),$(CURDIR)/build/superion_fbc/base_synth.v,$(CURDIR)/build/$(1)/synth.v))
layout_final = $(call layout_results,$(1))$(if $(filter superion_fbc,$(1)),/../eco)
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(LAYOUT_HOME)/$(1) \
	PROJECT_ROOT=$(CURDIR) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(call layout_netlist,$(1)) LEVEL_SDC=$(call layout_sdc,$(1)) \
	-o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc

define layout_level

# Seed the flow with the synthesized netlist and the constraints. The stock
# rules are told to take both as given, so drop the first database here to
# have every stage run again on a new input. The stock rules do not see the
# level's settings either, so a change there also starts the level again.
$(call layout_results,$(1))/1_2_yosys.v: $(call layout_netlist,$(1)) $(CURDIR)/flow/$(1)/config.mk
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc
	cp $$< $$@

$(call layout_results,$(1))/1_2_yosys.sdc: $(call layout_sdc,$(1))
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc
	cp $$< $$@

layout-seed-$(1): $(call layout_results,$(1))/1_2_yosys.v $(call layout_results,$(1))/1_2_yosys.sdc

# Run the flow stages, each leaving its database in the results folder
layout-floorplan-$(1): layout-seed-$(1)
	$(call layout_make,$(1)) floorplan

layout-place-$(1): layout-seed-$(1)
	$(call layout_make,$(1)) place

layout-cts-$(1): layout-seed-$(1)
	$(call layout_make,$(1)) cts

layout-route-$(1): layout-seed-$(1)
	$(call layout_make,$(1)) route

layout-final-$(1): layout-seed-$(1)
	$(call layout_make,$(1)) finish

# Write the placed design as DEF, with slow-corner timing, and check it
layout-placed-$(1): layout-place-$(1)
	mkdir -p build/$(1)
	$(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=3_report \
		LEVEL_STAGE=3_place LEVEL_DEF=$(CURDIR)/build/$(1)/placed.def LEVEL_REPORT=$(LAYOUT_HOME)/$(1)/placed_timing.rpt
	python3 flow/check_floorplan.py $(1) build/$(1)/placed.def
	python3 flow/check_rules.py --placed --lef build/scanout_partition/scanout_partition.lef build/$(1)/placed.def

# Write the routed design as DEF, with timing, and check the yield rules
layout-routed-$(1): layout-route-$(1)
	mkdir -p build/$(1)
	$(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=5_report \
		LEVEL_STAGE=5_route LEVEL_DEF=$(CURDIR)/build/$(1)/routed.def LEVEL_REPORT=$(LAYOUT_HOME)/$(1)/routed_timing.rpt
	python3 flow/check_rules.py --lef build/scanout_partition/scanout_partition.lef build/$(1)/routed.def

# Write a level's views, one corner a session, from constraints without the
# driving cells that name the slow library: the LEF and the functional views,
# which the top reads, then the shift views for a chip's test timing. The top's
# shift views take the partition's own (PARTITION_MODE). The views come from
# the final layout unless ABSTRACT_SOURCE names a stage.
layout-abstract-$(1): $(if $(ABSTRACT_SOURCE),layout-seed-$(1),$(if $(filter superion_fbc,$(1)),layout-eco-$(1),layout-final-$(1)))
	grep -v set_driving_cell $(call layout_final,$(1))/$(or $(ABSTRACT_SOURCE),6_final).sdc \
		> $(call layout_final,$(1))/abstract.sdc
	grep -v set_driving_cell $(CURDIR)/flow/$(1)/shift.sdc > $(call layout_final,$(1))/abstract_shift.sdc
	: > $(call layout_final,$(1))/abstract_none.sdc
	for corner in slow typ fast; do \
		$(call layout_make,$(1)) $(if $(filter superion_fbc,$(1)),FLOW_VARIANT=eco) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
			ABSTRACT_SOURCE=$(or $(ABSTRACT_SOURCE),6_final) CORNERS=$$$$corner || exit 1; \
	done
	for corner in slow typ fast; do \
		$(call layout_make,$(1)) $(if $(filter superion_fbc,$(1)),FLOW_VARIANT=eco) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_shift_$$$$corner \
			ABSTRACT_SOURCE=$(or $(ABSTRACT_SOURCE),6_final) ABSTRACT_MODE=shift PARTITION_MODE=shift CORNERS=$$$$corner || exit 1; \
	done
	mkdir -p build/$(1)
	cp $(call layout_final,$(1))/$(1).lef $(call layout_final,$(1))/$(1)_slow.lib \
		$(call layout_final,$(1))/$(1)_typ.lib $(call layout_final,$(1))/$(1)_fast.lib build/$(1)/
	cp $(call layout_final,$(1))/$(1)_shift_slow.lib $(call layout_final,$(1))/$(1)_shift_typ.lib \
		$(call layout_final,$(1))/$(1)_shift_fast.lib build/$(1)/

# Copy the results for sign-off, with the wires of any net that OpenROAD's
# DEF reader would take as open written in order
layout-results-$(1): $(if $(filter superion_fbc,$(1)),layout-eco-$(1),layout-final-$(1))
	mkdir -p build/$(1)
	python3 flow/order_def_wires.py $(call layout_final,$(1))/6_final.def build/$(1)/final.def \
		$(DEF_ORDER_RULES) $(DEF_ORDER_LEFS) $(if $(filter superion_fbc,$(1)),$(CURDIR)/build/scanout_partition/scanout_partition.lef)
	cp $(call layout_final,$(1))/6_final.gds build/$(1)/final.gds
	cp $(call layout_final,$(1))/6_final.v build/$(1)/final.v

# Start the level afresh, for a change in the flow's own scripts
layout-clean-$(1):
	rm -rf $(LAYOUT_HOME)/$(1)

.PHONY: layout-seed-$(1) layout-clean-$(1) layout-floorplan-$(1) layout-place-$(1) layout-cts-$(1) layout-route-$(1)
.PHONY: layout-final-$(1) layout-placed-$(1) layout-routed-$(1) layout-abstract-$(1) layout-results-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Make the partition's views and GDS for the top again whenever its final
# layout is newer
layout-floorplan-superion_fbc layout-place-superion_fbc layout-cts-superion_fbc: build/scanout_partition/scanout_partition.lef
layout-route-superion_fbc layout-final-superion_fbc: build/scanout_partition/scanout_partition.lef

build/scanout_partition/scanout_partition.lef: layout-final-scanout_partition
	if [ ! -e $@ ] || [ $(call layout_results,scanout_partition)/6_final.odb -nt $@ ]; then \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o layout-final-scanout_partition \
			layout-abstract-scanout_partition layout-results-scanout_partition; \
	fi

# Release 1.2's synthesized top, the netlist of the ECO's start. It was
# written by `make synth-superion_fbc` at commit 94470d5 and is kept without
# the synthesis tool's header line (`make eco-base` writes it again).
ECO_BASE := flow/superion_fbc/release_1.2_synth.v.gz
ECO_BASE_COMMIT := 94470d5
$(CURDIR)/build/superion_fbc/base_synth.v: $(ECO_BASE)
	mkdir -p $(@D)
	gunzip -c $< > $@

eco-base:
	rm -rf build/eco_base
	git worktree add --detach build/eco_base $(ECO_BASE_COMMIT)
	$(MAKE) -C build/eco_base synth-superion_fbc
	tail -n +2 build/eco_base/build/superion_fbc/synth.v | gzip -n -9 > $(ECO_BASE)
	git worktree remove --force build/eco_base

# Functional ECO of the top on the routed start: the patch from the two
# netlists, placement of the new cells and the spare field in free sites,
# routing of the changed nets, then the final report and GDS of its own
# variant. The start's DEF is kept for the frozen check.
ECO_RESULTS := $(LAYOUT_HOME)/superion_fbc/results/$(LAYOUT_PLATFORM)/superion_fbc/eco
ECO_START := $(LAYOUT_HOME)/superion_fbc/results/$(LAYOUT_PLATFORM)/superion_fbc/base
ECO_LEFS := $(CURDIR)/build/scanout_partition/scanout_partition.lef \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)
ECO_SPARE_COLUMNS ?= 16
ECO_SPARE_ROWS ?= 4

ECO_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/6_final.v build/superion_fbc/synth.v \
	flow/eco_patch.py flow/eco_verify.py flow/common/eco.tcl flow/superion_fbc/spares.tcl flow/superion_fbc/config.mk

# Run the stage again only when the content of its inputs changes
layout-eco-superion_fbc: layout-final-superion_fbc build/superion_fbc/synth.v
	mkdir -p $(ECO_RESULTS) build/superion_fbc
	sha256sum $(ECO_INPUTS) | sed 's/ .*\//  /' > $(ECO_RESULTS)/inputs.new
	echo "spares $(ECO_SPARE_COLUMNS) $(ECO_SPARE_ROWS)" >> $(ECO_RESULTS)/inputs.new
	if cmp -s $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sha256 && [ -e $(ECO_RESULTS)/6_final.gds ]; then \
		echo "eco: inputs unchanged since the last ECO, which stands"; \
	else \
		rm -f $(ECO_RESULTS)/inputs.sha256 $(ECO_RESULTS)/6_final.* && \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-eco-run && \
		mv $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sha256; \
	fi
	cp $(ECO_START)/6_final.def build/superion_fbc/start.def
	python3 flow/frozen_except.py $(LAYOUT_HOME)/superion_fbc/reports/$(LAYOUT_PLATFORM)/superion_fbc/eco/eco_changes.txt \
		build/superion_fbc/frozen.toml --start build/superion_fbc/start.def
	@if ! cmp -s build/superion_fbc/frozen.toml signoff/superion_fbc_frozen.toml; then \
		echo "eco: the ECO's changes differ from signoff/superion_fbc_frozen.toml; run make eco-frozen and review the difference"; \
		diff signoff/superion_fbc_frozen.toml build/superion_fbc/frozen.toml | head -20; exit 1; fi

layout-eco-run:
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	python3 flow/eco_patch.py $(ECO_START)/6_final.v build/superion_fbc/synth.v \
		$(ECO_RESULTS)/eco_patch.tcl $(addprefix --lef ,$(ECO_LEFS))
	$(call layout_make,superion_fbc) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		FLOW_VARIANT=eco ECO_START=eco_start ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl \
		ECO_SPARES_TCL=$(CURDIR)/flow/superion_fbc/spares.tcl SPARE_COLUMNS=$(ECO_SPARE_COLUMNS) SPARE_ROWS=$(ECO_SPARE_ROWS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call layout_make,superion_fbc) FLOW_VARIANT=eco do-6_report do-gds
	python3 flow/eco_verify.py build/superion_fbc/synth.v $(ECO_RESULTS)/6_final.v $(addprefix --lef ,$(ECO_LEFS))
	python3 flow/check_rules.py --lef build/scanout_partition/scanout_partition.lef $(ECO_RESULTS)/6_final.def

# Write the frozen settings again after a reviewed change of the ECO
eco-frozen:
	cp build/superion_fbc/frozen.toml signoff/superion_fbc_frozen.toml

.PHONY: eco-base eco-frozen layout-eco-superion_fbc layout-eco-run

# Slack of the paths through the registers that the ECO changed, at the slow
# and fast corners, with the parasitics of a sign-off run. ECO_PATHS_DEF and
# ECO_PATHS_SPEF_DIR name the layout (start or final) and that run's folder.
ECO_PATHS_DEF ?= build/superion_fbc/final.def
ECO_PATHS_SPEF_DIR ?= build/signoff/superion_fbc/parasitics
ECO_PATHS_OUT ?= build/superion_fbc/eco_paths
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
		ECO_CORNER=$$corner ECO_DEF=$(ECO_PATHS_DEF) ECO_SDC=flow/superion_fbc/func.sdc \
		ECO_SPEF=$(ECO_PATHS_SPEF_DIR)/$$( [ $$corner = slow ] && echo $(ECO_PATHS_SPEF_slow) || echo $(ECO_PATHS_SPEF_fast) ) \
		ECO_LEFS="$(ECO_PATHS_LEFS)" ECO_LIBS="$$( [ $$corner = slow ] && echo $(ECO_PATHS_LIBS_slow) || echo $(ECO_PATHS_LIBS_fast) )" \
		ECO_REGISTERS=$(ECO_RESULTS)/eco_patch_registers.txt ECO_REPORT=$(ECO_PATHS_OUT)/$$corner.tsv \
		openroad -exit -no_splash -threads 1 flow/common/eco_paths.tcl > $(ECO_PATHS_OUT)/$$corner.log 2>&1 || { tail -5 $(ECO_PATHS_OUT)/$$corner.log; exit 1; }; \
		tail -1 $(ECO_PATHS_OUT)/$$corner.log; \
	done

.PHONY: eco-paths
