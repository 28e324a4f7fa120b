# Partition pins

source $::env(FLOW_COMMON)/macros.tcl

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
lassign [core_box] core_left core_bottom core_right
set input_buffer [instances_of RM_IHPSG13_2P_256x32*]
set pin_west [expr {$core_left + 4.8}]
set pin_east [expr {$core_right - [macro_width $input_buffer] - $::env(MACRO_KEEPOUT)}]
set_io_pin_constraint -pin_names $north_pins -region top:$pin_west-$pin_east
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
puts "io: [llength $north_pins] pins north, [llength $south_pins] south"
