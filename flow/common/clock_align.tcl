# Clock roots delayed to the core tree

# In shift the tester drives every clock in phase, so a short tree against
# the core tree is hold skew between the domains. Delay cells at the root of
# each short tree bring its registers' mean arrival to that of the reference
# clock. In func the domains cross only through synchronizers, which are
# timed without clock latency.

source $::env(FLOW_COMMON)/scan.tcl

# Return the mean clock arrival at the flops of a clock port, in ns
proc mean_flop_arrival {port} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[clock_port_of $clock_pin] ne $port} {
      continue
    }
    set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock: no flops on $port"
  }
  return [expr {$total / $count}]
}

# Put one delay cell between a clock port and every load of its net
proc insert_root_delay {port master_name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set name "${port}_delay_$index"
  set delay_cell [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay_cell findITerm A] connect $port_net
  [$delay_cell findITerm X] connect $delayed

  # Put the cell inside the core next to the port, for legalization to settle
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $delay_cell setLocation $x $y
  $delay_cell setPlacementStatus PLACED
  return $delay_cell
}

# Delay each clock's root, one cell at a time, to the reference clock's mean
# flop arrival. The long delay cells go in while the tree stays early, the
# shorter ones then close the gap, and a last buffer goes in if it lands
# nearer than without it. Repair must leave the cells alone, but only once
# all are in, because an untouchable cell cannot be rewired either.
proc align_clock_roots {clocks reference} {
  set target [mean_flop_arrival $reference]
  set kept {}
  foreach port $clocks {
    set arrival [mean_flop_arrival $port]
    set added 0
    foreach {master_name overshoot} {sg13g2_dlygate4sd3_1 0 sg13g2_dlygate4sd1_1 0 sg13g2_buf_2 1} {
      for {set count 0} {$count < 16} {incr count} {
        set delay_cell [insert_root_delay $port $master_name $added]
        estimate_parasitics -placement
        set next [mean_flop_arrival $port]
        set nearer [expr {abs($next - $target) < abs($arrival - $target)}]
        if {($overshoot && !$nearer) || (!$overshoot && $next > $target)} {
          remove_root_delay $port $delay_cell
          estimate_parasitics -placement
          break
        }
        lappend kept [$delay_cell getName]
        set arrival $next
        incr added
      }
    }
    puts [format "clock: %s delayed by %d cells to %.3f ns, %s at %.3f ns" $port $added $arrival $reference $target]
  }
  if {[llength $kept] > 0} {
    set_dont_touch [get_cells $kept]
  }
}

# Take the last delay cell out again
proc remove_root_delay {port delay_cell} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set delayed [[$delay_cell findITerm X] getNet]
  [$delay_cell findITerm A] disconnect
  [$delay_cell findITerm X] disconnect
  foreach iterm [$delayed getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $delayed
  odb::dbInst_destroy $delay_cell
}
