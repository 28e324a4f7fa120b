# Slack of the paths through the registers that an ECO changed

# One corner a session, so that no corner's delays leak into another's
set corner $::env(ECO_CORNER)
puts "eco_paths: corner $corner, $::env(ECO_DEF)"
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_def $::env(ECO_DEF)
read_sdc $::env(ECO_SDC)
set divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(ECO_SPEF)
sta::set_path_divider /
set_propagated_clock [all_clocks]

# Worst slack of paths into and out of each register, blank where it has none
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set names [split [string trim [read [open $::env(ECO_REGISTERS)]]] "\n"]
set by_name [dict create]
foreach cell [get_cells u_recompress/u_host_fifo* -quiet] {
  dict set by_name [get_full_name $cell] $cell
}
foreach cell [get_cells -hierarchical * -quiet] {
  set name [get_full_name $cell]
  if {[string match u_recompress.u_host_fifo.* $name]} {
    dict set by_name $name $cell
  }
}
set report [open $::env(ECO_REPORT) w]
puts $report "register\tsetup_in\thold_in\tsetup_out\thold_out"
set missing 0
foreach name $names {
  if {![dict exists $by_name $name]} {
    puts $report "$name\tabsent\tabsent\tabsent\tabsent"
    incr missing
    continue
  }
  set cell [dict get $by_name $name]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set pin_name [get_property $pin lib_pin_name]
    if {$direction eq "input" && $pin_name ni {CLK SCE SCD}} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  set row [list $name]
  lappend row [worst -path_delay max -to $inputs] [worst -path_delay min -to $inputs]
  lappend row [worst -path_delay max -through $outputs] [worst -path_delay min -through $outputs]
  puts $report [join $row \t]
}
close $report
puts "eco_paths: [llength $names] registers, $missing absent from this layout, table in $::env(ECO_REPORT)"
