# Partition views for the top

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set mode [expr {[info exists ::env(ABSTRACT_MODE)] ? $::env(ABSTRACT_MODE) : "func"}]

# Load the shift mode bare and read its constraints only after the
# parasitics, because its port budgets count from the mean clock arrival at
# the registers, which the tree and the wires set.
if {$mode eq "func"} {
  load_design $stage.odb abstract.sdc
} else {
  load_design $stage.odb abstract_none.sdc
}

# Time a routed stage by its extracted wires and a placed one by estimates
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  puts "abstract: parasitics from $stage.spef"
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  puts "abstract: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Read the shift constraints
if {$mode ne "func"} {
  if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
  }
  puts "abstract: constraints of the $mode mode"
  read_sdc $::env(RESULTS_DIR)/abstract_$mode.sdc
}

# Propagate a built tree, so that the view carries the clock insertion delay
# for the top's tree to balance against
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the LEF once
set corner $::env(CORNERS)
if {$mode eq "func"} {
  set view $::env(DESIGN_NAME)_$corner.lib
} else {
  set view $::env(DESIGN_NAME)_${mode}_$corner.lib
}
puts "abstract: $mode timing view of $stage at the $corner corner"
write_timing_model $::env(RESULTS_DIR)/$view

if {$mode eq "func" && $corner eq "slow"} {
  puts "abstract: LEF"
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
