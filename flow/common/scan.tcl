# Scan insertion by odb

# Name the scan twin of a flop, which has an "s" in front of the plain name
# (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1)
proc scan_twin {master_name} {
  if {[regexp {^(sg13g2_)(df\w+)$} $master_name -> prefix rest]} {
    return "${prefix}s${rest}"
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Match an instance name against a pattern in which only * is a wildcard.
# Brackets and the escapes of the netlist are taken literally, so that a bus
# index can stand in a pattern.
proc name_matches {pattern name} {
  set literal [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
  return [string match $literal [string map {\\ ""} $name]]
}

# Replace every plain flop by its scan twin and tie its enable to scan_en.
# Flops whose names match a pattern of exclude stay plain and are left off
# the chains. The data input SCD stays open until the chains are stitched.
proc scan_swap {scan_enable_port {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]

  set left_out [dict create]
  foreach pattern $exclude {
    dict set left_out $pattern 0
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }

    # Leave excluded flops as they are, counted under their first pattern
    set excluded 0
    foreach pattern $exclude {
      if {[name_matches $pattern [$inst getName]]} {
        dict incr left_out $pattern
        set excluded 1
        break
      }
    }
    if {$excluded} {
      continue
    }

    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      puts "scan: no scan twin for [[$inst getMaster] getName]"
      continue
    }

    # Remember the connections, then rebuild the cell under the same name
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }

  # Report the excluded flops, and stop on a pattern that names none
  set unmatched {}
  dict for {pattern count} $left_out {
    puts "scan: $count flops left out by pattern $pattern"
    if {$count == 0} {
      lappend unmatched $pattern
    }
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $unmatched] > 0} {
    error "scan: no flop matches the exclude patterns $unmatched"
  }
}

# Order flops in a snake that starts far from the scan ports and ends at
# their edge, in bands parallel to that edge, so that each link is short and
# the chain output lies near its port. Each chain takes its own stretch of
# the edge.
proc port_edge {block port_name} {
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

# Return the depth, which falls towards the edge, and the position along the
# edge, in database units
proc edge_coordinates {inst edge} {
  lassign [$inst getLocation] x y
  switch $edge {
    north { return [list $y $x] }
    south { return [list [expr {-$y}] $x] }
    east { return [list $x $y] }
    west { return [list [expr {-$x}] $y] }
  }
}

proc snake_order {insts edge band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [edge_coordinates $inst $edge] depth along
    set band [expr {int(floor(double($depth) / $band_height))}]
    set key [expr {$band % 2 == 0 ? $along : -$along}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Return the position of a port's pin along the edge, in database units
proc pin_along_edge {block port_name edge} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  if {$edge in {east west}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Share flops out over chains by their position along the port edge
proc split_along_edge {insts edge chain_count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [edge_coordinates $inst $edge] 1] $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set total [llength $sorted]
  set groups {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set group {}
    foreach item [lrange $sorted [expr {$index * $total / $chain_count}] [expr {($index + 1) * $total / $chain_count - 1}]] {
      lappend group [lindex $item 1]
    }
    lappend groups $group
  }
  return $groups
}

# Connect a chain output port to the last flop of its chain. The netlist ties
# the port low, through a buffer or straight from a tie cell.
proc drive_scan_output {block port_name net} {
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        $input disconnect
        $input connect $net
        return
      }
      $iterm disconnect
    }
  }
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[regsub -all {\W} $port_name _]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net

  # Put the buffer inside the core next to the port, for legalization to settle
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffer a chain input port beside its pin, so that the port meets a buffer
# as every other input does, and return the buffered net. Timing repair took
# such buffers out at both levels and left the port on a flop and a diode, so
# they are kept from it.
proc drive_scan_input {block port_name} {
  set bterm [$block findBTerm $port_name]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_[regsub -all {\W} $port_name _]"]
  set net [odb::dbNet_create $block "scan_in_buffered_[regsub -all {\W} $port_name _]"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $net

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

# Stitch the chains by location. Each chain is {clock_port scan_in scan_out},
# and the flops of one clock are shared out over that clock's chains. A chain
# never ends on the first stage of a synchronizer, whose output would then
# reach a port.
proc scan_stitch {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops_of [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    dict lappend flops_of $clock $inst
  }
  foreach clock [dict keys $flops_of] {
    puts "scan: [llength [dict get $flops_of $clock]] flops on clock '$clock'"
  }

  set chains_of [dict create]
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 0] $chain
  }

  foreach clock [dict keys $chains_of] {
    if {![dict exists $flops_of $clock]} {
      puts "scan: no flops on clock $clock"
      continue
    }
    set clock_chains [dict get $chains_of $clock]
    set edge [port_edge $block [lindex [lindex $clock_chains 0] 2]]
    set groups [split_along_edge [dict get $flops_of $clock] $edge [llength $clock_chains]]

    # Give each stretch of flops to the chain whose output pin stands beside it
    set placed {}
    foreach chain $clock_chains {
      lappend placed [list [pin_along_edge $block [lindex $chain 2] $edge] $chain]
    }
    set clock_chains {}
    foreach item [lsort -integer -index 0 $placed] {
      lappend clock_chains [lindex $item 1]
    }

    foreach chain $clock_chains group $groups {
      lassign $chain clock_port scan_in scan_out
      set members [snake_order $group $edge $band_height]

      # Move a synchronizer's first stage away from the end of the chain
      set tail [lindex $members end]
      if {[string match $first_stage_pattern [$tail getName]]} {
        for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
          set candidate [lindex $members $position]
          if {![string match $first_stage_pattern [$candidate getName]]} {
            set members [lreplace $members $position $position]
            lappend members $candidate
            break
          }
        }
      }

      # Link each flop's SCD to the previous flop's Q
      set previous [drive_scan_input $block $scan_in]
      foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $output connect $previous
        }
      }
      drive_scan_output $block $scan_out $previous
      puts "scan: chain $scan_in -> $scan_out on $clock_port, [llength $members] flops"
    }
  }

  set loose 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr loose
    }
  }
  if {$loose > 0} {
    error "scan: $loose scan flops are on no chain"
  }
}
