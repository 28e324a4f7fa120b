# After the clock tree: port budgets and timing repair

# Read the constraints again once the tree exists, because the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock every SRAM up to 0.5 ns ahead of its capture flops, never after them
source $::env(FLOW_COMMON)/macros.tcl
push_early_sram_clocks
pull_late_sram_clocks
check_sram_clocks

source $::env(FLOW_COMMON)/padding.tcl
repair_timing_helper
detailed_placement
estimate_parasitics -placement
