# Partition pins

set north_pins {}
set south_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match sd_* [$bterm getName]]} {
    lappend south_pins [$bterm getName]
  } else {
    lappend north_pins [$bterm getName]
  }
}

# Keep the north pins west of the input buffer, which takes the east end
set pin_west 20.16
set pin_east 365.76
set_io_pin_constraint -pin_names $north_pins -region top:$pin_west-$pin_east
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
puts "io: [llength $north_pins] pins north, [llength $south_pins] south"
