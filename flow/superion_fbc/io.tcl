# Top pins

set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set strip_bottom [microns [[[lindex [instances_of scanout_partition] 0] getBBox] yMax]]

set groups [dict create north {} west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    core_* - line_* - gram_* { dict lappend groups north $name }
    host_* - apb_* { dict lappend groups west $name }
    scan_* { dict lappend groups east $name }
  }
}

# Put GRAM, core clock and line timing at the north centre
set north_span 1161.6
set north_left [expr {($die_width - $north_span) / 2}]
set_io_pin_constraint -pin_names [dict get $groups north] -region top:$north_left-[expr {$north_left + $north_span}]

# Put host and APB on the west edge and test on the east, beside the strip
set side_region "[expr {$strip_bottom + 10}]-[expr {$die_height - 20}]"
set_io_pin_constraint -pin_names [dict get $groups west] -region left:$side_region
set_io_pin_constraint -pin_names [dict get $groups east] -region right:$side_region

# Put each source-driver bit straight below the partition pin that drives
# it, so that its output buffer sits in the south channel on a short wire
set south_count 0
foreach bterm [$block getBTerms] {
  if {![string match sd_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set partition [$iterm getInst]
    if {[[$partition getMaster] getName] ne "scanout_partition"} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {[lindex [$partition getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2}]
    place_pin -pin_name [$bterm getName] -layer Metal2 -location [list [microns $x] 0] -force_to_die_boundary
    incr south_count
  }
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
puts "io: [llength [dict get $groups north]] pins north, [llength [dict get $groups west]] west, [llength [dict get $groups east]] east, $south_count south"
