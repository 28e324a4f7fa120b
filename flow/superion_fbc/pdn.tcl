# Top power grid

source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/grid.tcl

connect_supplies

# Line the TopMetal1 straps up with the first partition's VDD pin, which the
# partitions' spacing then repeats.
set partition [lindex [instances_of scanout_partition] 0]
set pin_centre ""
foreach mterm [[$partition getMaster] getMTerms] {
  if {[$mterm getName] ne "VDD"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set centre [expr {[lindex [$partition getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
        if {$pin_centre eq "" || $centre < $pin_centre} {
          set pin_centre $centre
        }
      }
    }
  }
}
if {$pin_centre eq ""} {
  error "pdn: the partition has no VDD pin on TopMetal1"
}
lassign [core_box] core_left
set top_offset [expr {fmod([microns $pin_centre] - $core_left, $::grid_top_pitch)}]

build_core_grid $top_offset
build_sram_grids
