# Top grid: bridges to the partitions, reserved tracks

source $::env(FLOW_COMMON)/macros.tcl

# The grid generator stops the top's TopMetal1 straps a spacing short of each
# partition. Close the gap from the partition's edge, where its supply pins
# end, to the strap above or below, without entering the partition.
proc bridge_partition_pins {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set reach [expr {10 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set bridges 0

  foreach partition [instances_of scanout_partition] {
    set outline [$partition getBBox]
    lassign [$partition getLocation] origin_x origin_y
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set straps {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer} {
            lappend straps $box
          }
        }
      }
      set wire [odb::dbSWire_create $net ROUTED]

      foreach mpin [[[$partition getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set left [expr {$origin_x + [$shape xMin]}]
          set right [expr {$origin_x + [$shape xMax]}]
          set bottom [expr {$origin_y + [$shape yMin]}]
          set top [expr {$origin_y + [$shape yMax]}]
          foreach strap $straps {
            if {[$strap xMin] != $left || [$strap xMax] != $right} {
              continue
            }
            if {$top == [$outline yMax] && [$strap yMin] > $top && [$strap yMin] - $top < $reach} {
              odb::dbSBox_create $wire $layer $left $top $right [$strap yMin] STRIPE
              incr bridges
            } elseif {$bottom == [$outline yMin] && [$strap yMax] < $bottom && $bottom - [$strap yMax] < $reach} {
              odb::dbSBox_create $wire $layer $left [$strap yMax] $right $bottom STRIPE
              incr bridges
            }
          }
        }
      }
    }
  }
  puts "grid: $bridges TopMetal1 bridges to partition pins"
}

bridge_partition_pins

source $::env(FLOW_COMMON)/post_pdn.tcl
