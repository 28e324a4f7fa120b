# Top-level flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = superion_fbc
export DESIGN_NICKNAME = superion_fbc
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export LEVEL_DIR = $(PROJECT_ROOT)/flow/superion_fbc

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/superion_fbc/synth.v
export LEVEL_SDC ?= $(LEVEL_DIR)/func.sdc
export SDC_FILE = $(LEVEL_SDC)

# SRAM views from the kit
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Partition views from its own run, of the mode that PARTITION_MODE names
# (func, or shift for the top's shift views)
PARTITION = $(PROJECT_ROOT)/build/scanout_partition/scanout_partition
PARTITION_MODE ?= func
PARTITION_TIMING = $(PARTITION)$(if $(filter shift,$(PARTITION_MODE)),_shift)
export ADDITIONAL_LEFS += $(PARTITION).lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_TIMING)_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_TIMING)_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_TIMING)_typ.lib
export ADDITIONAL_GDS += $(PROJECT_ROOT)/build/scanout_partition/final.gds

# Floorplan
export DIE_AREA = 0 0 4788.48 1451.52
export CORE_AREA = 4.80 3.78 4783.68 1447.74
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/route_layers.tcl
# The pins follow the partitions, so the macro script places them.
export FOOTPRINT_TCL = $(FLOW_HOME)/scripts/noop.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_KEEPOUT = 10
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export TAPCELL_TCL = $(FLOW_COMMON)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/post_pdn.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export SCAN_ENABLE_PORT = scan_en
# Nine core chains keep each of the top's chains within a partition chain's length
export SCAN_CHAINS = {core_clk scan_in[8] scan_out[8]} {core_clk scan_in[9] scan_out[9]} {core_clk scan_in[10] scan_out[10]} \
	{core_clk scan_in[11] scan_out[11]} {core_clk scan_in[12] scan_out[12]} {core_clk scan_in[13] scan_out[13]} \
	{core_clk scan_in[14] scan_out[14]} {core_clk scan_in[15] scan_out[15]} {core_clk scan_in[16] scan_out[16]} \
	{host_clk scan_in[17] scan_out[17]} {apb_clk scan_in[18] scan_out[18]}
export SCAN_FIRST_STAGE = *first_stage*
# Pixel storage that the functional paths test stays plain, for area. Only *
# is a wildcard in these names.
export SCAN_EXCLUDE = u_recompress.u_encoder.u_upper.history[* u_recompress.u_encoder.u_lower.history[* \
	u_recompress.u_encoder.u_upper.recon_block[* u_recompress.u_encoder.u_lower.recon_block[* \
	u_recompress.u_encoder.u_upper.u_cost.history[*

# Keep a buffer at every port through the repairs. The logic rebuilding of
# setup repair folded gram_ready's buffer into the gate behind it, which
# sign-off's port check refuses.
export KEEP_PORT_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/pre_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/pre_place.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/pre_place.tcl

# Clock tree
# Name the tree's cells. Left to pick them, the tree builder kept to the
# sg13g2_buf_1 family for alike paths to the registers on the gated netlist,
# which it says adds 30% to the latency, and the flat insertion came to
# 5.58 ns against 5.1 ns.
CTS_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
	sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 \
	-buf_list {$(CTS_CELLS)} $(CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_place.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export ALIGNED_CLOCKS = host_clk apb_clk
export ALIGN_REFERENCE = core_clk

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/pre_place.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/post_detail_route.tcl
export ROUTED_HOLD_MARGIN = 0.05
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
