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

# Move the clock cells that legalizing left under a stub into the nearest free
# gap beside it, and hold them there as FIRM, so that later legalizing leaves
# them alone. A gap counts as free with one site kept to every neighbour,
# which covers the padding of the cells that have it. Returns the cells moved.
proc hold_clock_cells_clear_of_stubs {{reach 12}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set spacing [[$tech findLayer Metal4] getSpacing]

  # Collect the stubs, the rows and the cells of each row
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
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  set held {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row_y [$box yMin]
    foreach stub $stubs {
      lassign $stub left right bottom top
      if {[$box xMax] <= $left - $spacing || [$box xMin] >= $right + $spacing || $row_y >= $top || [$box yMax] <= $bottom} {
        continue
      }

      # Try sites outward from each side of the stub, the nearer side first
      set to_left [expr {([$box xMax] - $left + $spacing + $site_width - 1) / $site_width}]
      set to_right [expr {($right + $spacing - [$box xMin] + $site_width - 1) / $site_width}]
      set steps {}
      for {set extra 0} {$extra < $reach} {incr extra} {
        if {$to_left <= $to_right} {
          lappend steps [expr {-($to_left + $extra)}] [expr {$to_right + $extra}]
        } else {
          lappend steps [expr {$to_right + $extra}] [expr {-($to_left + $extra)}]
        }
      }
      foreach step $steps {
        set x_min [expr {[$box xMin] + $step * $site_width}]
        set x_max [expr {$x_min + $width}]
        set inside 0
        foreach span [dict get $row_spans $row_y] {
          if {$x_min >= [lindex $span 0] && $x_max <= [lindex $span 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          continue
        }
        set free 1
        foreach entry [dict get $occupied $row_y] {
          lassign $entry other_min other_max other
          if {$other ne $inst && $other_min < $x_max + $site_width && $other_max > $x_min - $site_width} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step * $site_width}] $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $row_y [list $x_min $x_max $inst]
        lappend held $inst
        break
      }
      break
    }
  }
  puts "clock: [llength $held] clock cells held clear of Metal4 stubs"
  return $held
}
