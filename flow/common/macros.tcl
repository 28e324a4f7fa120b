# Macro placement helpers

# Convert database units to microns
proc microns {dbu_value} {
  return [expr {$dbu_value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# List a master's instances by name, so that lane 0 comes before lane 1
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Place a macro by the lower-left corner of its outline and fix it there
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-48s %-40s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Find the flops that an SRAM's read data reaches, directly or through buffers
proc capture_flops {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [$iterm getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"} {
          lappend flops $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Hold an SRAM's capture flops in a band along its pin edge, outside the
# keep-out, so that the read path has no long wire. The read takes up to
# 5.45 ns of the cycle at the slow corner.
proc keep_capture_flops_beside {sram depth} {
  set block [ord::get_db_block]
  set keepout [expr {round($::env(MACRO_KEEPOUT) * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set band [expr {round($depth * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] + $keepout}]
  } else {
    set bottom [expr {[$box yMin] - $keepout - $band}]
  }

  set flops [capture_flops $sram]
  if {[llength $flops] == 0} {
    return
  }
  set name "capture_[regsub -all {\W+} [$sram getName] _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] [expr {$bottom + $band}]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "floorplan: [llength $flops] capture flops held beside [$sram getName]"
}

# Arrival of an SRAM's read clock and the earliest of its capture flops
proc sram_clock_arrivals {sram} {
  set clock_pin [expr {[$sram findITerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
  set sram_arrival [get_property [get_pins "[$sram getName]/$clock_pin"] arrival_max_rise]
  set earliest ""
  foreach flop [capture_flops $sram] {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return [list $clock_pin $sram_arrival $earliest]
}

# Return the cell that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the nearest net up the tree that carries the clock in the same
# polarity as this one: the input of a buffer, or the input of the inverter
# before an inverter. Return an empty string at anything else.
proc same_polarity_parent {net} {
  set inverted 0
  for {set level 0} {$level < 2} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      return $net
    }
  }
  return ""
}

# Give each SRAM's read clock a buffer of its own beside the clock pin. A
# tree net taken straight to the pin ran through the crowded field of SRAM
# pins, and once routed it came 0.06 to 0.12 ns later than its estimate. With
# the buffer, the wire that the estimate misses drives only a buffer input,
# and the SRAM's own net is a few microns long.
proc buffer_sram_clocks {{master_name sg13g2_buf_4}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set keepout [expr {round($::env(MACRO_KEEPOUT) * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set index 0
  foreach sram [instances_of RM_IHPSG13_*] {
    set clock_pin [expr {[$sram findITerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
    set iterm [$sram findITerm $clock_pin]
    set tree_net [$iterm getNet]
    if {$tree_net eq "NULL"} {
      continue
    }

    # Insert the buffer between the tree and the pin
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm X] connect $net

    # Place it just outside the keep-out, straight in front of the pin
    set pin_box [$iterm getBBox]
    set box [$sram getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
    if {[$sram getOrient] eq "MX"} {
      set y [expr {[$box yMax] + $keepout}]
    } else {
      set y [expr {[$box yMin] - $keepout - [$master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: [$sram getName] $clock_pin buffered by [$buffer getName]"
    incr index
  }
  global_connect
}

# Return the input that ties an SRAM's read clock to the tree: that of its own
# buffer, or the SRAM's clock pin where it has none
proc sram_clock_input {sram clock_pin} {
  set iterm [$sram findITerm $clock_pin]
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "" && [string match sram_clock_buffer_* [$driver getName]]} {
    return [$driver findITerm A]
  }
  return $iterm
}

# Return the capture flop of an SRAM whose clock arrives first
proc earliest_capture_flop {sram} {
  set earliest ""
  foreach flop [capture_flops $sram] {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    if {$earliest eq "" || $arrival < $best} {
      set earliest $flop
      set best $arrival
    }
  }
  return $earliest
}

# Check that each SRAM's clock leads its capture flops by 0.5 ns at most, and
# never lags them. The input paths pay for the lead. Its read port
# clock is B_CLK on the two-port macro and A_CLK on the others.
proc check_sram_clocks {} {
  set late 0
  foreach sram [instances_of RM_IHPSG13_*] {
    lassign [sram_clock_arrivals $sram] clock_pin sram_arrival earliest
    if {$earliest eq ""} {
      continue
    }
    puts [format "clock: %s at %.3f ns, its capture flops from %.3f ns" [$sram getName] $sram_arrival $earliest]
    if {$sram_arrival > $earliest} {
      incr late
    } elseif {$earliest - $sram_arrival > 0.5} {
      puts "clock: [$sram getName] leads its capture flops by more than 0.5 ns"
    }
  }
  if {$late > 0} {
    error "clock: $late SRAMs are clocked after their capture flops"
  }
}

# Remove the clock buffers and inverters that moving the SRAM clocks left without a
# load, and then any that drove only those
proc remove_unloaded_clock_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach inst $found {
      set net [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "clock: $removed clock cells without a load removed"
}

# Return the earliest and the latest clock arrival over an SRAM's capture flops
proc capture_arrival_span {sram} {
  set earliest ""
  set latest ""
  foreach flop [capture_flops $sram] {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

# Return the nearest clock gate up the tree from a net, or an empty string
# at the clock's root
proc clock_gate_above {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return [$driver getName]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock: no root within 64 levels above [$net getName]"
}

# Hang each SRAM's clock buffer on the net, up the tree from its earliest
# capture flop, that puts the SRAM's clock nearest the middle of the window
# from 0.15 ns before its earliest capture flop to 0.4 ns before its latest.
# The tree then shares most of its path with those flops, so the change from
# estimated to extracted wires moves both alike. A tap taken from elsewhere in
# the tree lost up to 0.18 ns of lead from the tree to the final layout.
proc tap_sram_clocks {{levels 6}} {
  foreach sram [instances_of RM_IHPSG13_*] {
    set clock_pin [expr {[$sram findITerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
    set input [sram_clock_input $sram $clock_pin]
    set flop [earliest_capture_flop $sram]
    if {$flop eq ""} {
      continue
    }

    # Score the present tap and each net up the tree with room for one load.
    # Take only nets under the same clock gate as the present tap, because a
    # capture flop may sit under a gate of its own that the SRAM must not see.
    set domain [clock_gate_above [$input getNet]]
    set candidates [list [$input getNet]]
    set net [[$flop findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set net [same_polarity_parent $net]
      if {$net eq ""} {
        break
      }
      set loads 0
      foreach candidate [$net getITerms] {
        incr loads [$candidate isInputSignal]
      }
      if {[clock_gate_above $net] ne $domain} {
        continue
      }
      if {$loads < 8 && [lsearch -exact $candidates $net] < 0} {
        lappend candidates $net
      }
    }
    set best ""
    foreach net $candidates {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set sram_arrival [get_property [get_pins "[$sram getName]/$clock_pin"] arrival_max_rise]
      lassign [capture_arrival_span $sram] earliest latest
      set score [expr {min($earliest - $sram_arrival - 0.15, 0.4 - ($latest - $sram_arrival))}]
      if {$best eq "" || $score > $best_score} {
        set best $net
        set best_score $score
      }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "clock: %s tapped at %s, %.3f ns inside its window" [$sram getName] [$best getName] $best_score]
  }
}
