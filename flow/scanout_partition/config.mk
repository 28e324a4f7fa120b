# Scanout partition flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = scanout_partition
export DESIGN_NICKNAME = scanout_partition
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export LEVEL_DIR = $(PROJECT_ROOT)/flow/scanout_partition

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/scanout_partition/synth.v
export LEVEL_SDC ?= $(LEVEL_DIR)/func.sdc
export SDC_FILE = $(LEVEL_SDC)

# SRAM views from the kit
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
export DIE_AREA = 0 0 1170.72 748.44
export CORE_AREA = 4.80 3.78 1165.92 744.66
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/route_layers.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_KEEPOUT = 10
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export TAPCELL_TCL = $(FLOW_COMMON)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/post_pdn.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = {core_clk scan_in[0] scan_out[0]} {core_clk scan_in[1] scan_out[1]}
export SCAN_FIRST_STAGE = *first_stage*
export SCAN_EXCLUDE =

# Antenna diodes at the inputs, for the top's wires into them
export PORT_DIODES = 1
export PORT_DIODE_SKIP = core_clk

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/pre_place.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/pre_place.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/pre_place.tcl

# Clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 $(CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_place.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/pre_place.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/post_detail_route.tcl
export ROUTED_HOLD_MARGIN = 0.05
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
