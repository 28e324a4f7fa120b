# Spare gates

# Spread groups of spare gates over the logic band between the partitions
# and the SRAMs, on a grid of SPARE_COLUMNS by SPARE_ROWS. Every input is tied
# low, outputs stay open, and the cells and their tie nets are dont_touch, so
# that a later fix can use them by changing metal only.
set spare_group {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}
set spare_flop sg13g2_dfrbpq_1
set spare_flop_every 4
set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)

# Find the band: above the partitions, below the SRAMs
set band_low 0
set band_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "scanout_partition"} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set core [$block getCoreArea]
set margin [expr {20 * $row_height}]
set band_low [expr {$band_low + $margin}]
set band_high [expr {$band_high - $margin}]
set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {($band_high - $band_low) / $spare_rows}]
puts "spares: band [expr {$band_low / 1000.0}] to [expr {$band_high / 1000.0}] um, groups [expr {$step_x / 1000.0}] by [expr {$step_y / 1000.0}] um apart"

set spare_cells {}
set spare_ties {}
set spare_nets {}
set group 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set tx [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    set ty [expr {$band_low + $step_y / 2 + $row * $step_y}]
    set masters $spare_group
    if {$group % $spare_flop_every == 0} {
      lappend masters $spare_flop
    }

    # Place the gates, then one tie cell for every eight inputs
    set inputs {}
    set index 0
    foreach master_name $masters {
      set inst [odb::dbInst_create $block [eco_master $master_name] "spare_${group}_[incr index]"]
      lassign [eco_find_site [[$inst getMaster] getWidth] $tx $ty] x y
      eco_place $inst $x $y
      lappend spare_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set tie_count 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
      set tie [odb::dbInst_create $block [eco_master sg13g2_tielo] "spare_${group}_tie[incr tie_count]"]
      lassign [eco_find_site [[$tie getMaster] getWidth] $tx $ty] x y
      eco_place $tie $x $y
      set net [odb::dbNet_create $block "spare_${group}_low$tie_count"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      eco_touch $net
      lappend spare_nets $net
      lappend spare_ties [$tie getName]
    }
    incr group
  }
}

# Hold the field against repair and sweeping
foreach name [concat $spare_cells $spare_ties] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Cell area of the field
set spare_area 0
foreach name [concat $spare_cells $spare_ties] {
  set master [[$block findInst $name] getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
set units [$block getDbUnitsPerMicron]
puts "spares: $group groups, [llength $spare_cells] spare cells and [llength $spare_ties] tie cells, [format %.1f [expr {$spare_area / double($units * $units)}]] um2"
