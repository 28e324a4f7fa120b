# Port timing of the block from its Liberty view

foreach library $env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $env(READBACK_WRAPPER)
link_design chip
read_sdc $env(READBACK_SDC)
read_sdc $env(READBACK_LATENCY)
puts "readback: timing $env(READBACK_CORNER) from [lindex $env(READBACK_LIBS) end]"

# Report unconstrained ports and SDC problems
check_setup -verbose

# Write the worst setup and hold slack of every data port
proc port_slack {direction port delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay]
  }
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

set budgets {gram_ 2.9 line_ 2.9 sd_ 2.6 host_ 4.4 apb_ 16.0}
set report [open $env(READBACK_OUT) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set budget none
  foreach {prefix value} $budgets {
    if {[string match $prefix* $name]} {
      set budget $value
    }
  }
  if {[string match *_rst_n $name]} {
    set budget none
  }
  # Give every port but the clocks the one shift budget
  if {[info exists env(READBACK_BUDGET)]} {
    set budget $env(READBACK_BUDGET)
  }
  if {$budget eq "none" || [string match *_clk $name]} {
    continue
  }
  puts $report [join [list $direction $name $budget [port_slack $direction $port max] [port_slack $direction $port min]] "\t"]
  incr count
}
close $report

# Show the worst paths at the ports
report_checks -path_delay min_max -format end -group_path_count 3
puts "readback: $count port slacks in $env(READBACK_OUT)"
