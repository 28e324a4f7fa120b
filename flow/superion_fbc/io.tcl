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

# GRAM, core clock and line timing at the north centre
set north_span 1161.6
set north_left [expr {($die_width - $north_span) / 2}]
set_io_pin_constraint -pin_names [dict get $groups north] -region top:$north_left-[expr {$north_left + $north_span}]

# Host and APB on the west edge, test on the east edge, both beside the strip
set side_region "[expr {$strip_bottom + 10}]-[expr {$die_height - 20}]"
set_io_pin_constraint -pin_names [dict get $groups west] -region left:$side_region
set_io_pin_constraint -pin_names [dict get $groups east] -region right:$side_region

# Source-driver bits below the partition that drives them
set index 0
foreach partition [instances_of scanout_partition] {
  set box [$partition getBBox]
  set names {}
  for {set bit [expr {60 * $index}]} {$bit < 60 * ($index + 1)} {incr bit} {
    lappend names "sd_data\[$bit\]"
  }
  lappend names "sd_valid\[$index\]"
  set_io_pin_constraint -pin_names $names -region bottom:[microns [$box xMin]]-[microns [$box xMax]]
  incr index
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
puts "io: [llength [dict get $groups north]] pins north, [llength [dict get $groups west]] west, [llength [dict get $groups east]] east"
