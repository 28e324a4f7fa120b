# Clock cells clear of the Metal4 stubs

# A clock buffer or inverter under a Metal4 supply stub cannot take its trunk
# up to Metal4 over its own pins, and the router then runs the trunk along
# Metal3 to the next free Metal4 track, outside the cell. Move each such cell
# sideways to the nearer side of the stub before the cells are legalized.
proc clear_clock_cells_of_stubs {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set spacing [[$tech findLayer Metal4] getSpacing]

  set stubs {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4"} {
          lappend stubs [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    foreach stub $stubs {
      lassign $stub left right bottom top
      if {[$box xMax] <= $left - $spacing || [$box xMin] >= $right + $spacing || [$box yMin] >= $top || [$box yMax] <= $bottom} {
        continue
      }
      set shift_left [expr {[$box xMax] - $left + $spacing}]
      set shift_right [expr {$right + $spacing - [$box xMin]}]
      lassign [$inst getLocation] x y
      if {$shift_left <= $shift_right} {
        set x [expr {$x - int(ceil(double($shift_left) / $site_width)) * $site_width}]
      } else {
        set x [expr {$x + int(ceil(double($shift_right) / $site_width)) * $site_width}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "clock: $moved clock cells moved clear of Metal4 stubs"
}
