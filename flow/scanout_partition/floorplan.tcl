# Partition macro placement

source $::env(FLOW_COMMON)/macros.tcl
lassign [core_box] core_left core_bottom core_right core_top

# Set the bands between the macros, in um. The feed band under the input
# buffer holds its capture flops, and the formatter band runs along the south.
# The west channel beside lane 0's SRAM carries the wires from the lane logic
# up to the north pins, which stand over that SRAM.
set feed_band 90.72
set formatter_band 105.84
set west_channel 90.72

# Place the input buffer on the north edge, east of the pins, facing south
set input_buffer [instances_of RM_IHPSG13_2P_256x32*]
if {[llength $input_buffer] != 1} {
  error "floorplan: expected one input buffer, found [llength $input_buffer]"
}
set buffer_bottom [expr {$core_top - [macro_height $input_buffer]}]
place_at $input_buffer [expr {$core_right - [macro_width $input_buffer]}] $buffer_bottom R0

# Place lane 0's previous-line SRAM at the west facing south and lane 1's
# flush east facing north, so that each lane's logic lies between them and
# beside its SRAM.
set lanes [instances_of RM_IHPSG13_1P_256x64*]
if {[llength $lanes] < 1 || [llength $lanes] > 2} {
  error "floorplan: the floorplan holds one or two lanes, found [llength $lanes]"
}
set lane0 [lindex $lanes 0]
set lane0_top [expr {$buffer_bottom - $feed_band}]
set lane0_bottom [expr {$lane0_top - [macro_height $lane0]}]
# Round down to the 15.12 um step on which rows and reserved tracks meet
set lane0_bottom [expr {floor($lane0_bottom / 15.12) * 15.12}]
place_at $lane0 [expr {$core_left + $west_channel}] $lane0_bottom R0

if {[llength $lanes] == 2} {
  set lane1 [lindex $lanes 1]
  place_at $lane1 [expr {$core_right - [macro_width $lane1]}] [expr {$core_bottom + $formatter_band}] MX
}

# Hold the capture flops beside each SRAM
foreach sram [instances_of RM_IHPSG13_*] {
  keep_capture_flops_beside $sram 30.24
}
