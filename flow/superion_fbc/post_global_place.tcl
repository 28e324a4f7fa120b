# Top after the first global placement

source $::env(FLOW_COMMON)/post_global_place.tcl

source $::env(FLOW_COMMON)/macros.tcl

# Move the buffer of every south-edge port (source drivers and partition
# scan ports) into the south channel, straight above its port, and let the
# group hold it there
set block [ord::get_db_block]
set group [$block findGroup south_channel]
set region_box [lindex [[$group getRegion] getBoundaries] 0]
set die_bottom [[$block getDieArea] yMin]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin_box yMin] != $die_bottom} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    $group addInst $buffer
    $buffer setLocation [$pin_box xMin] [$region_box yMin]
    incr moved
  }
}
puts "floorplan: $moved port buffers held in the south channel"

# Spread the rest of the logic round the new keep-outs
global_placement -incremental
