# After the clock tree: port budgets and timing repair

# Read the constraints again once the tree exists, because the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock every SRAM 0.05 to 0.5 ns ahead of its capture flops, through a buffer
# of its own tapped from the branch of the tree that clocks those flops
source $::env(FLOW_COMMON)/macros.tcl
buffer_sram_clocks
estimate_parasitics -placement
tap_sram_clocks
remove_unloaded_clock_cells
estimate_parasitics -placement
check_sram_clocks

# Bring the trees of the other clocks to the core tree
if {[info exists ::env(ALIGNED_CLOCKS)]} {
  source $::env(FLOW_COMMON)/clock_align.tcl
  align_clock_roots $::env(ALIGNED_CLOCKS) $::env(ALIGN_REFERENCE)
}

source $::env(FLOW_COMMON)/padding.tcl
repair_timing_helper

# Keep clock cells from under the supply stubs. Legalizing puts some back, so
# take three rounds, which leave about one in seven of them there.
source $::env(FLOW_COMMON)/stub_clearance.tcl
for {set round 0} {$round < 3} {incr round} {
  clear_clock_cells_of_stubs
  detailed_placement
}

# Take the last ones to free gaps beside their stubs and hold them there
hold_clock_cells_clear_of_stubs
detailed_placement
estimate_parasitics -placement

# Check the SRAM clocks again on the moved clock cells. In one layout the
# moves took 0.11 ns off a merge buffer's lead over its capture flops.
tap_sram_clocks
remove_unloaded_clock_cells
estimate_parasitics -placement
check_sram_clocks
