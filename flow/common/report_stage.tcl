# Stage report and DEF

# Load the stage with placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEVEL_STAGE).odb $::env(LEVEL_STAGE).sdc
estimate_parasitics -placement

# Write the slow-corner timing
puts "report: timing of $::env(LEVEL_STAGE) at the slow corner"
sta::redirect_file_begin $::env(LEVEL_REPORT)
report_tns -digits 3
report_worst_slack -max -digits 3

# Report the flops apart, because a write into the history latches borrows
# time and always shows a slack of zero
set flop_paths [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins] -sort_by_slack -group_path_count 1]
puts "worst flop slack max [format %.3f [get_property [lindex $flop_paths 0] slack]]"
report_checks -path_delay max -to [all_registers -edge_triggered -data_pins] -group_path_count 5 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -group_path_count 3 -corner slow -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Write the design for the early sign-off and the floorplan check
puts "report: writing $::env(LEVEL_DEF)"
write_def $::env(LEVEL_DEF)
