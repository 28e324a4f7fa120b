# Partition views for the top

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the LEF once
set corner $::env(CORNERS)
puts "abstract: timing view at the $corner corner"
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  puts "abstract: LEF"
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
