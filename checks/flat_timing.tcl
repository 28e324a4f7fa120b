# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set folder $::env(FLAT_FOLDER)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
puts "flat: mode $mode"

# Read the cell and SRAM libraries without the partition's own views
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {![string match scanout_partition* [file tail $library]]} {
      read_liberty -corner $corner $library
    }
  }
}

# Link the top with the partition netlist as its module
read_verilog $folder/scanout_partition.v
read_verilog $folder/superion_fbc.v
link_design superion_fbc
foreach instance $partitions {
  set count [llength [get_cells -quiet $instance/*]]
  puts "flat: $instance holds $count cells"
  if {$count < 100} {
    error "flat: $instance was not linked to the partition netlist"
  }
}

# Read the parasitics of each level, per corner where the level has them so
proc read_level_spef {level path} {
  global folder
  set options {}
  if {$path ne ""} {
    set options [list -path $path]
  }
  if {[file exists $folder/${level}_slow.spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner {*}$options $folder/${level}_$corner.spef
    }
  } else {
    read_spef {*}$options $folder/$level.spef
  }
}

read_level_spef superion_fbc ""
foreach instance $partitions {
  puts "flat: parasitics of $instance"
  read_level_spef scanout_partition $instance
}

# Constrain the mode with the clocks as built. The flag tells the constraints
# that the tree exists, as after the flow's own tree stage, so that the port
# budgets count from the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $mode"

# List the drivers that the parasitics missed and that have loads. Unused
# SRAM outputs and tie cells have no wire, so they are left out.
sta::redirect_file_begin $::env(FLAT_REPORT).annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set annotation [open $::env(FLAT_REPORT).annotation]
set missed 0
set partial 0
set section ""
foreach line [split [read $annotation] "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    puts "flat: $count drivers without parasitics"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
    puts $report "partial $count"
  } elseif {$line ne "" && $section eq "partial"} {
    puts $report "partial_driver $line"
  } elseif {$line ne "" && $section eq "unannotated"} {
    set driver [get_pins -quiet $line]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $line]
    }
    if {[llength $driver] != 1} {
      puts $report "unknown $line"
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net] == 1} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads > 0} {
      incr missed
      puts $report "unannotated [get_full_name $driver] $loads"
    }
  }
}
close $annotation
puts "flat: $missed drivers with loads lack parasitics, $partial have them in part"

# Judge setup and hold at each corner
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts $report [format "slack %s %s %.4f %.4f" $corner $check $slack $total]
    puts [format "flat: %s %s at %s: worst %.3f ns, total %.3f ns" $mode $check $corner $slack $total]
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock -digits 3 \
      >> $::env(FLAT_REPORT).paths
    report_checks -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 -format end -digits 3 \
      >> $::env(FLAT_REPORT).violations
  }
}

puts $report "end"
close $report
puts "flat: wrote $::env(FLAT_REPORT)"
