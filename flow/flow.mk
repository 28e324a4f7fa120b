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
layout_netlist = $(or $(LEVEL_NETLIST),$(CURDIR)/build/$(1)/synth.v)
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
layout-abstract-$(1): $(if $(ABSTRACT_SOURCE),layout-seed-$(1),layout-final-$(1))
	grep -v set_driving_cell $(call layout_results,$(1))/$(or $(ABSTRACT_SOURCE),6_final).sdc \
		> $(call layout_results,$(1))/abstract.sdc
	grep -v set_driving_cell $(CURDIR)/flow/$(1)/shift.sdc > $(call layout_results,$(1))/abstract_shift.sdc
	: > $(call layout_results,$(1))/abstract_none.sdc
	for corner in slow typ fast; do \
		$(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
			ABSTRACT_SOURCE=$(or $(ABSTRACT_SOURCE),6_final) CORNERS=$$$$corner || exit 1; \
	done
	for corner in slow typ fast; do \
		$(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_shift_$$$$corner \
			ABSTRACT_SOURCE=$(or $(ABSTRACT_SOURCE),6_final) ABSTRACT_MODE=shift PARTITION_MODE=shift CORNERS=$$$$corner || exit 1; \
	done
	mkdir -p build/$(1)
	cp $(call layout_results,$(1))/$(1).lef $(call layout_results,$(1))/$(1)_slow.lib \
		$(call layout_results,$(1))/$(1)_typ.lib $(call layout_results,$(1))/$(1)_fast.lib build/$(1)/
	cp $(call layout_results,$(1))/$(1)_shift_slow.lib $(call layout_results,$(1))/$(1)_shift_typ.lib \
		$(call layout_results,$(1))/$(1)_shift_fast.lib build/$(1)/

# Copy the results for sign-off, with the wires of any net that OpenROAD's
# DEF reader would take as open written in order
layout-results-$(1): layout-final-$(1)
	mkdir -p build/$(1)
	python3 flow/order_def_wires.py $(call layout_results,$(1))/6_final.def build/$(1)/final.def \
		$(DEF_ORDER_RULES) $(DEF_ORDER_LEFS) $(if $(filter superion_fbc,$(1)),$(CURDIR)/build/scanout_partition/scanout_partition.lef)
	cp $(call layout_results,$(1))/6_final.gds build/$(1)/final.gds
	cp $(call layout_results,$(1))/6_final.v build/$(1)/final.v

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
