# Partition pins

source $::env(FLOW_COMMON)/macros.tcl

# Sort the pins by edge. The scan ports go south, where the chains end and
# the top's scan ports lie straight below.
set north_pins {}
set south_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch -glob -- [$bterm getName] {
    sd_* - scan_in* - scan_out* { lappend south_pins [$bterm getName] }
    default { lappend north_pins [$bterm getName] }
  }
}

# Keep the north pins west of the input buffer, which takes the east end
lassign [core_box] core_left core_bottom core_right
set input_buffer [instances_of RM_IHPSG13_2P_256x32*]
set pin_west [expr {$core_left + 4.8}]
set pin_east [expr {$core_right - [macro_width $input_buffer] - $::env(MACRO_KEEPOUT)}]
set_io_pin_constraint -pin_names $north_pins -region top:$pin_west-$pin_east
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Put each chain's ports in the middle of the stretch of the south edge whose
# flops the chain takes. The chains share the flops out by x, in the order
# of SCAN_CHAINS.
set chains $::env(SCAN_CHAINS)
set stretch [expr {($core_right - $core_left) / [llength $chains]}]
set index 0
foreach chain $chains {
  lassign $chain clock_port scan_in scan_out
  set centre [expr {$core_left + ($index + 0.5) * $stretch}]
  place_pin -pin_name $scan_in -layer Metal2 -location [list [expr {$centre - 2.4}] 0] -force_to_die_boundary
  place_pin -pin_name $scan_out -layer Metal2 -location [list [expr {$centre + 2.4}] 0] -force_to_die_boundary
  incr index
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
puts "io: [llength $north_pins] pins north, [llength $south_pins] south, scan ports of [llength $chains] chains south"
