# Clock arrivals at the core sinks

# Load the stage
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb $stage.sdc
puts "arrivals: $::env(DESIGN_NAME) at $stage"

# Count from the clock port, with nominal delays
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Extract a routed stage and estimate the others from the placement
set report [open $::env(CHECK_REPORT) w]
puts $report "level $::env(DESIGN_NAME)"
puts $report "stage $stage"
puts $report "corner slow"
if {[regexp {^[56]_} $stage]} {
  puts "arrivals: extracting the routed wires"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(CHECK_REPORT)].spef
  write_spef $spef
  read_spef $spef
  puts $report "wires extracted"
} else {
  puts "arrivals: wires estimated from the placement"
  estimate_parasitics -placement
  puts $report "wires estimated"
}

# Classify each core_clk sink by its master
set sinks [all_registers -clock [get_clocks core_clk] -clock_pins]
set counts [dict create flop 0 sram 0 other 0]
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "scanout_partition"} {
    continue
  }
  if {[string match RM_IHPSG13_* $master]} {
    set kind sram
  } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
    set kind flop
  } else {
    set kind other
  }
  dict incr counts $kind
  puts $report [format "%s %s %s %.4f" $kind [get_full_name $pin] $master [get_property $pin arrival_max_rise]]
}
puts "arrivals: core_clk sinks: $counts"

# Take the clock pin of each partition, whose own tree the partition report gives
foreach inst [get_cells -quiet -filter "ref_name == scanout_partition"] {
  set pin [get_pins [get_full_name $inst]/core_clk]
  puts $report [format "partition %s scanout_partition %.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  puts "arrivals: [get_full_name $pin] at [format %.3f [get_property $pin arrival_max_rise]] ns"
}

# Find the registers that capture each SRAM read port, and the clock of that port
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  foreach port {A B} {
    set outputs [get_pins -quiet $name/${port}_DOUT*]
    if {[llength $outputs] == 0} {
      continue
    }
    set endpoints [get_fanout -from $outputs -endpoints_only -flat]
    if {[llength $endpoints] == 0} {
      continue
    }
    set clock_pin [get_pins $name/${port}_CLK]
    puts $report [format "read %s %.4f" [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]]
    foreach endpoint $endpoints {
      puts $report "capture [get_full_name $clock_pin] [get_full_name $endpoint]"
    }
  }
}

puts $report "end"
close $report
puts "arrivals: wrote $::env(CHECK_REPORT)"
