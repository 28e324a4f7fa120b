# Top macro placement

source $::env(FLOW_COMMON)/macros.tcl
lassign [core_box] core_left core_bottom core_right core_top
set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]

# Set the gap between macros, the south channel for the source-driver output
# buffers, the band that carries prefetch data and line control to the
# partitions, and the grid's TopMetal1 pitch, in um. The south channel must
# keep rows of at least 10 um outside the keep-out, or the row cutter drops
# them.
set macro_gap 20.16
set south_channel 30.24
set south_band 60.48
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

# Place the recompress front end at the west end, with the host FIFO and the
# decoder's previous line along the north edge facing south and the merge
# buffers facing north, one logic band between the two rows
set host_fifo [instances_of RM_IHPSG13_2P_256x32*]
place_at $host_fifo $core_left [expr {$core_top - [macro_height $host_fifo]}] R0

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

set decoder_left [expr {$core_left + [macro_width $host_fifo] + $macro_gap}]
place_at $decoder_line $decoder_left [expr {$core_top - [macro_height $decoder_line]}] R0

set merge_bottom [expr {$strip_bottom + $south_band}]
set merge_left $core_left
foreach merge_buffer $merge_buffers {
  place_at $merge_buffer $merge_left $merge_bottom MX
  set merge_left [expr {$merge_left + [macro_width $merge_buffer] + $macro_gap}]
}

# Place the back end at the east end, facing south
set record_buffer [instances_of RM_IHPSG13_1P_256x32*]
set record_left [expr {$core_right - [macro_width $record_buffer]}]
place_at $record_buffer $record_left [expr {$core_top - [macro_height $record_buffer]}] R0
set encoder_left [expr {$record_left - $macro_gap - [macro_width $encoder_line]}]
place_at $encoder_line $encoder_left [expr {$core_top - [macro_height $encoder_line]}] R0

# Hold the capture flops beside each SRAM
foreach sram [instances_of RM_IHPSG13_*] {
  keep_capture_flops_beside $sram 30.24
}

# Keep logic out of the south channel and the channels between partitions,
# where it would pull wires round the partitions. The south channel takes
# the source-driver output buffers alone, which join its group after the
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
