# Partition views for the top

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
load_design $stage.odb abstract.sdc

# Time a routed stage by its extracted wires and a placed one by estimates
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  puts "abstract: parasitics from $stage.spef"
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  puts "abstract: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Propagate a built tree, so that the view carries the clock insertion delay
# for the top's tree to balance against
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the LEF once
set corner $::env(CORNERS)
puts "abstract: timing view of $stage at the $corner corner"
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  puts "abstract: LEF"
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
