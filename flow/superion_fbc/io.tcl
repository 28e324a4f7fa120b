# Top pins

set block [ord::get_db_block]
set strip_bottom [microns [[[lindex [instances_of scanout_partition] 0] getBBox] yMax]]

# Sort the pins by edge. The chains of host_clk and apb_clk end beside the
# host and APB logic in the west, those of core_clk in the east.
set west_scan {}
set core_chains {}
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock_port scan_in scan_out
  if {$clock_port eq "core_clk"} {
    lappend core_chains $chain
  } else {
    lappend west_scan $scan_in $scan_out
  }
}
set east_scan {scan_en scan_mode}
foreach chain $core_chains {
  lappend east_scan [lindex $chain 1] [lindex $chain 2]
}
set groups [dict create north {} west {} east {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $west_scan} {
    dict lappend groups west $name
  } elseif {$name in $east_scan} {
    dict lappend groups east $name
  } else {
    switch -glob -- $name {
      core_* - line_* - gram_* { dict lappend groups north $name }
      host_* - apb_* { dict lappend groups west $name }
      sd_* - scan_* { dict lappend groups south $name }
    }
  }
}

# Put GRAM, core clock and line timing in the gap of the SRAM row, two
# keep-outs clear of each SRAM. Packed at the least pitch, they bunched at one
# corner of the gap and overflowed the turn round that SRAM.
set keepout $::env(MACRO_KEEPOUT)
set north_left [expr {$pin_gap_left + 2 * $keepout}]
set north_right [expr {$pin_gap_right - 2 * $keepout}]
set_io_pin_constraint -pin_names [dict get $groups north] -region top:$north_left-$north_right
set pin_pitch [expr {floor(($north_right - $north_left) / [llength [dict get $groups north]] / 0.48) * 0.48}]

# Put host, APB and test on the sides of the strip, below the SRAM row, whose
# corner SRAMs leave no room for wires along the edge
set side_bottom [expr {$strip_bottom + 10}]
set side_top [expr {$row_bottom_edge - $keepout}]
set_io_pin_constraint -pin_names [dict get $groups west] -region left:$side_bottom-$side_top
set_io_pin_constraint -pin_names [dict get $groups east] -region right:$side_bottom-$side_top

# Spread the core chains' port pairs evenly up the east side, in the order of
# SCAN_CHAINS from the south. The stitch gives each chain the flops level
# with its output pin, so the chain ends beside its port.
set die_right [microns [[$block getDieArea] xMax]]
set stretch [expr {($side_top - $side_bottom) / [llength $core_chains]}]
set index 0
foreach chain $core_chains {
  lassign $chain clock_port scan_in scan_out
  set centre [expr {$side_bottom + ($index + 0.5) * $stretch}]
  place_pin -pin_name $scan_in -layer Metal3 -location [list $die_right [expr {$centre - 2.52}]] -force_to_die_boundary
  place_pin -pin_name $scan_out -layer Metal3 -location [list $die_right [expr {$centre + 2.52}]] -force_to_die_boundary
  incr index
}

# Put each source-driver bit and each partition scan port straight below the
# partition pin that it joins, so that its buffer sits in the south channel
# on a short wire
set south_count 0
foreach name [dict get $groups south] {
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    set partition [$iterm getInst]
    if {[[$partition getMaster] getName] ne "scanout_partition"} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {[lindex [$partition getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2}]
    place_pin -pin_name $name -layer Metal2 -location [list [microns $x] 0] -force_to_die_boundary
    incr south_count
  }
}
if {$south_count != [llength [dict get $groups south]]} {
  error "io: [llength [dict get $groups south]] south pins, but only $south_count join a partition"
}

# Spread the pins at the pitch that fills the north gap
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_pitch -corner_avoidance 20
puts "io: [llength [dict get $groups north]] pins north, [llength [dict get $groups west]] west, [llength [dict get $groups east]] east, $south_count south"
puts "io: [llength $core_chains] core chains east, [format %.2f $stretch] um apart"
