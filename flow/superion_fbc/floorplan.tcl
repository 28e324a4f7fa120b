# Top macro placement

source $::env(FLOW_COMMON)/macros.tcl
lassign [core_box] core_left core_bottom core_right core_top
set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]

# Set the gap between macros, the south channel for the south-edge port
# buffers and the grid's TopMetal1 pitch, in um. The south channel must keep
# rows of at least 10 um outside the keep-out, or the row cutter drops them.
set macro_gap 20.16
set south_channel 26.46
set strap_pitch 70.56

# Place the partitions in a row along the south, all R0. Their spacing is a multiple of
# the TopMetal1 pitch, so every partition's supply pins fall on the top's
# straps. Their y origin is a multiple of 15.12 um, where rows and reserved
# Metal5 tracks of both levels line up.
set partitions [instances_of scanout_partition]
set partition_width [macro_width [lindex $partitions 0]]
set partition_height [macro_height [lindex $partitions 0]]
set partition_pitch [expr {ceil($partition_width / $strap_pitch) * $strap_pitch}]
set row_span [expr {([llength $partitions] - 1) * $partition_pitch + $partition_width}]
set row_left [expr {round(($die_width - $row_span) / 2 / 0.48) * 0.48}]
set row_bottom [expr {ceil(($core_bottom + $south_channel) / 15.12 - 1e-6) * 15.12}]
set index 0
foreach partition $partitions {
  place_at $partition [expr {$row_left + $index * $partition_pitch}] $row_bottom R0
  incr index
}
set strip_bottom [expr {$row_bottom + $partition_height}]

# Tell the 256x64 SRAMs apart by instance name
set wide_srams [instances_of RM_IHPSG13_1P_256x64*]
set merge_buffers {}
set encoder_line {}
set decoder_line {}
foreach sram $wide_srams {
  if {[string match -nocase *merge* [$sram getName]]} {
    lappend merge_buffers $sram
  } elseif {[string match -nocase *encoder* [$sram getName]]} {
    lappend encoder_line $sram
  } else {
    lappend decoder_line $sram
  }
}
if {[llength $merge_buffers] != 2 || [llength $encoder_line] != 1 || [llength $decoder_line] != 1} {
  error "floorplan: cannot tell the 256x64 SRAMs apart: [llength $merge_buffers] merge, [llength $encoder_line] encoder, [llength $decoder_line] decoder"
}

# Place all six SRAMs in one row along the north edge, facing south, in the
# order of the data flow. A row of SRAMs lower in the strip would stand over
# the partitions' pins and squeeze every wire to them into the band below it.
# The north pins take the gap between the two merge buffers.
set host_fifo [instances_of RM_IHPSG13_2P_256x32*]
set record_buffer [instances_of RM_IHPSG13_1P_256x32*]
set west_row [list $host_fifo $decoder_line [lindex $merge_buffers 0]]
set east_row [list [lindex $merge_buffers 1] $encoder_line $record_buffer]

set left $core_left
foreach sram $west_row {
  place_at $sram $left [expr {$core_top - [macro_height $sram]}] R0
  set left [expr {$left + [macro_width $sram] + $macro_gap}]
}
set pin_gap_left [expr {$left - $macro_gap}]

set right $core_right
foreach sram [lreverse $east_row] {
  set right [expr {$right - [macro_width $sram]}]
  place_at $sram $right [expr {$core_top - [macro_height $sram]}] R0
  set right [expr {$right - $macro_gap}]
}
set pin_gap_right [expr {$right + $macro_gap}]

set row_bottom_edge $core_top
foreach sram [concat $west_row $east_row] {
  set row_bottom_edge [expr {min($row_bottom_edge, $core_top - [macro_height $sram])}]
}
puts [format "floorplan: north pin gap %.2f to %.2f um" $pin_gap_left $pin_gap_right]

# Hold the capture flops beside each SRAM
foreach sram [instances_of RM_IHPSG13_*] {
  keep_capture_flops_beside $sram 30.24
}

# Keep logic out of the south channel and the channels between partitions,
# where it would pull wires round the partitions. The south channel takes
# the buffers of the south-edge ports alone, which join its group after the
# first global placement.
set block [ord::get_db_block]
set keep_out [list south_channel [list $core_left $core_bottom $core_right $row_bottom]]
set index 0
foreach left_partition [lrange $partitions 0 end-1] right_partition [lrange $partitions 1 end] {
  lappend keep_out "partition_channel_$index" [list [microns [[$left_partition getBBox] xMax]] $row_bottom \
    [microns [[$right_partition getBBox] xMin]] $strip_bottom]
  incr index
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach {name box} $keep_out {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  odb::dbGroup_create $region $name
}

# Place the pins after the partitions
source $::env(LEVEL_DIR)/io.tcl
