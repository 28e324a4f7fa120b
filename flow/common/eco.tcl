# Functional ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set eco_new_cells {}
set eco_taps {}
set eco_touched_nets {}
set eco_old_nets {}
set eco_removed {}
set eco_displaced {}
set eco_holes {}

# Names of new cells and nets, apart from those of earlier ECOs
set eco_prefix [expr {[info exists ::env(ECO_NAME_PREFIX)] ? $::env(ECO_NAME_PREFIX) : "eco_"}]

proc eco_fail {message} {
  puts "eco: ERROR $message"
  exit 1
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    eco_fail "no master $name"
  }
  return $master
}

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched_nets [$net getName] 1
  }
}

# Patch commands

proc eco_add_cell {name master} {
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  lappend ::eco_new_cells $name
  return $inst
}

proc eco_add_register {name master} {
  set inst [eco_add_cell $name $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $::block "${::eco_prefix}q_[llength $::eco_new_cells]_[[$iterm getMTerm] getName]"]
      $iterm connect $net
    }
  }
}

# A gate on a timed path through a cut is placed beside the cut's driver
set eco_anchors [dict create]
proc eco_anchor {name anchor} {
  dict set ::eco_anchors $name $anchor
}

proc eco_add_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_remove_register {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      dict set ::eco_old_nets [$net getName] 1
    }
    eco_touch $net
  }
  lappend ::eco_removed $name
  set box [$inst getBBox]
  lappend ::eco_holes [list [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
  odb::dbInst_destroy $inst
}

# Net on an instance's pin
proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $inst_name/$pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    eco_fail "pin $inst_name/$pin is open"
  }
  return $net
}

proc eco_connect {inst_name pin target} {
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_old_nets [$old getName] 1
    eco_touch $old
    $iterm disconnect
  }
  set kind [lindex $target 0]
  switch -- $kind {
    new {
      set net [$::block findNet [lindex $target 1]]
    }
    output {
      set net [eco_pin_net [lindex $target 1] [lindex $target 2]]
    }
    driver {
      set net [eco_pin_net [lindex $target 1] [lindex $target 2]]
      lappend ::eco_taps [list $inst_name $pin data]
    }
    clock {
      set net [eco_pin_net [lindex $target 1] [lindex $target 2]]
      lappend ::eco_taps [list $inst_name $pin clock]
    }
    port {
      set bterm [$::block findBTerm [lindex $target 1]]
      if {$bterm eq "NULL"} {
        eco_fail "no port [lindex $target 1]"
      }
      set net [$bterm getNet]
      lappend ::eco_taps [list $inst_name $pin [expr {$pin eq "CLK" ? "clock" : "port"}]]
    }
    open {
      return
    }
    default {
      eco_fail "unknown target $target"
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    eco_fail "no net for $target"
  }
  $iterm connect $net
  eco_touch $net
}

# Open the router's incremental mode with the layers of the routed level
source $::env(FLOW_COMMON)/route_layers.tcl
if {[info exists ::env(CLOCK_TRUNK_TCL)] && [file exists $::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal5"} {
    incr reserved
  }
}
puts "eco: $reserved Metal5 obstructions of the track reserve in the start"
if {$reserved == 0} {
  eco_fail "the start has lost its Metal5 track reserve"
}
global_route -start_incremental

# Apply the patch
puts "eco: applying $::env(ECO_PATCH)"
source $::env(ECO_PATCH)
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_removed] registers removed"

# Sweep gates whose outputs nothing reads any longer
proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set pending [dict keys $eco_old_nets]
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [eco_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(dfr|sdf|dll|dlh|slgcp|lgcp)} $master] || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend pending [$input getName]
      eco_touch $input
    }
  }
  lappend eco_removed [$driver getName]
  set box [$driver getBBox]
  lappend eco_holes [list [$box xMin] [$box yMin] [$box xMax] [$driver getOrient]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $eco_removed] cells removed in all"

# Free sites: the filler cells of each row
set eco_fill_masters {}
foreach name {sg13g2_fill_2 sg13g2_fill_1} {
  lappend eco_fill_masters [eco_master $name]
}
set eco_fillers [dict create]
set eco_row_orient [dict create]
foreach row [$block getRows] {
  dict set eco_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  set eco_row_x0 [lindex [$row getOrigin] 0]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend eco_fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
foreach y [dict keys $eco_fillers] {
  dict set eco_fillers $y [lsort -integer -index 0 [dict get $eco_fillers $y]]
}
puts "eco: [dict size $eco_fillers] rows with filler cells"

# Fill [x0, x1) of the row at y with filler cells
set eco_fill_count 0
proc eco_fill {x0 x1 y} {
  set orient [dict get $::eco_row_orient $y]
  set x $x0
  while {$x < $x1} {
    set master [expr {$x1 - $x >= 2 * $::site_width ? [lindex $::eco_fill_masters 0] : [lindex $::eco_fill_masters 1]}]
    set inst [odb::dbInst_create $::block $master "${::eco_prefix}fill_[incr ::eco_fill_count]"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::eco_fillers $y [list $x [expr {$x + [$master getWidth]}] [$inst getName]]
    set x [expr {$x + [$master getWidth]}]
  }
  dict set ::eco_fillers $y [lsort -integer -index 0 [dict get $::eco_fillers $y]]
}

# Best place for a cell of width w near (tx, ty): a run of filler cells with
# one free site on each side, so that padding holds against any neighbour
proc eco_find_site {width tx ty} {
  set best ""
  set best_cost 1e18
  set rows [lsort -integer [dict keys $::eco_fillers]]
  foreach y $rows {
    set dy [expr {abs($y - $ty)}]
    if {$dy >= $best_cost} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach item [concat [dict get $::eco_fillers $y] [list {-1 -1 end}]] {
      lassign $item x0 x1 name
      if {$run_start ne "" && $x0 == $run_end} {
        set run_end $x1
        continue
      }
      if {$run_start ne ""} {
        set low [expr {$run_start + $::site_width}]
        set high [expr {$run_end - $::site_width - $width}]
        if {$high >= $low} {
          set x [expr {min(max($tx - $width / 2, $low), $high)}]
          set x [expr {$::eco_row_x0 + (($x - $::eco_row_x0) / $::site_width) * $::site_width}]
          if {$x < $low} {
            set x [expr {$x + $::site_width}]
          }
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y]
          }
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if {$best eq ""} {
    eco_fail "no free site for a cell of width $width"
  }
  return $best
}

# Put a cell at (x, y), taking out the filler cells under it and filling what
# they leave around it
proc eco_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set kept {}
  set span_low $x
  set span_high [expr {$x + $width}]
  foreach item [dict get $::eco_fillers $y] {
    lassign $item x0 x1 name
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend kept $item
      continue
    }
    set span_low [expr {min($span_low, $x0)}]
    set span_high [expr {max($span_high, $x1)}]
    if {[string match "${::eco_prefix}fill_*" $name]} {
      lappend ::eco_refilled $name
    } else {
      lappend ::eco_displaced $name
    }
    odb::dbInst_destroy [$::block findInst $name]
  }
  dict set ::eco_fillers $y $kept
  $inst setOrient [dict get $::eco_row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$span_low < $x} {
    eco_fill $span_low $x $y
  }
  if {$span_high > $x + $width} {
    eco_fill [expr {$x + $width}] $span_high $y
  }
}

# Centre of what a cell talks to: the drivers of its inputs and the loads of
# its outputs, where placed. Clock and reset pins, and nets of more than 12
# pins, are left out, since their signal comes from the nearest branch later.
proc eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc eco_neighbour_centre {inst} {
  if {[dict exists $::eco_anchors [$inst getName]]} {
    set box [[eco_inst [dict get $::eco_anchors [$inst getName]]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![eco_placed $peer] || [[$peer getMaster] isBlock]} {
        continue
      }
      if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      lassign [eco_pin_centre $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Take a new cell out again, filling its sites
proc eco_unplace {inst} {
  set box [$inst getBBox]
  $inst setPlacementStatus NONE
  eco_fill [$box xMin] [$box xMax] [$box yMin]
}

# Bounding half-perimeter of the net on a cell's output, in DBU
proc eco_output_span {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      if {[eco_placed [$other getInst]]} {
        lassign [eco_pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
  }
  return 0
}

# Fill the sites of removed cells
foreach hole $eco_holes {
  lassign $hole x0 y x1 orient
  eco_fill $x0 $x1 $y
}

# Place the new cells, those with placed neighbours first
set eco_refilled {}
set unplaced $eco_new_cells
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
  set next {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set centre [eco_neighbour_centre $inst]
    if {$centre eq ""} {
      lappend next $name
      continue
    }
    lassign $centre tx ty
    lassign [eco_find_site [[$inst getMaster] getWidth] $tx $ty] x y
    eco_place $inst $x $y
  }
  set unplaced $next
}
if {[llength $unplaced] > 0} {
  eco_fail "no placed neighbour for [join $unplaced]"
}

# Move each cell again towards what it talks to, now that all are placed
proc eco_replace {inst} {
  set centre [eco_neighbour_centre $inst]
  if {$centre eq ""} {
    return 0
  }
  lassign $centre tx ty
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($tx - $cx) + abs($ty - $cy) <= 5000} {
    return 0
  }
  eco_unplace $inst
  lassign [eco_find_site [[$inst getMaster] getWidth] $tx $ty] x y
  eco_place $inst $x $y
  return 1
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  foreach name $eco_new_cells {
    incr moved [eco_replace [$block findInst $name]]
  }
  puts "eco: placement pass $pass moved $moved cells"
}

# Give a gate that drives more than 60 um of net the next drive strength
set eco_resized {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfr|sdf|dlh|dll|tie)} $master_name] || ![regexp {_1$} $master_name]} {
    continue
  }
  set span [eco_output_span $inst]
  if {$span <= 60000} {
    continue
  }
  set stronger [$db findMaster [regsub {_1$} $master_name [expr {$span > 200000 ? "_4" : "_2"}]]]
  if {$stronger eq "NULL" || $stronger eq ""} {
    set stronger [$db findMaster [regsub {_1$} $master_name _2]]
  }
  if {$stronger eq "NULL" || $stronger eq ""} {
    continue
  }
  set centre [eco_neighbour_centre $inst]
  eco_unplace $inst
  $inst swapMaster $stronger
  lassign $centre tx ty
  lassign [eco_find_site [$stronger getWidth] $tx $ty] x y
  eco_place $inst $x $y
  lappend eco_resized "$name [$stronger getName] [format %.0f [expr {$span / 1000.0}]]"
}
foreach line $eco_resized {
  puts "eco: resized $line um"
}

# Where the ECO asks for it, a gate whose net is still longer than
# ECO_BUFFER_SPAN um drives it through a strong buffer placed beside it
set eco_buffered 0
if {[info exists ::env(ECO_BUFFER_SPAN)] && $::env(ECO_BUFFER_SPAN) ne ""} {
  set buffer_master [eco_master sg13g2_buf_8]
  foreach name $eco_new_cells {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfr|sdf|dlh|dll|tie|buf)} $master_name] || [regexp {_4$} $master_name]} {
      continue
    }
    set span [eco_output_span $inst]
    if {$span <= $::env(ECO_BUFFER_SPAN) * 1000} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    set buffer_name "${eco_prefix}drive_[incr eco_buffered]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set driven [odb::dbNet_create $block "${eco_prefix}drivenet_$eco_buffered"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $driven
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    set box [$inst getBBox]
    lassign [eco_find_site [$buffer_master getWidth] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    eco_place $buffer $x $y
    lappend eco_new_cells $buffer_name
    eco_touch $net
    eco_touch $driven
    puts "eco: buffer $buffer_name on $name, whose net spans [format %.0f [expr {$span / 1000.0}]] um"
  }
}
puts "eco: placed [llength $eco_new_cells] cells over [llength $eco_displaced] filler cells, [llength $eco_resized] given more drive"

# Take each kept signal from the net of its buffer tree nearest the new pin,
# among nets with room under the fanout limit. Clock pins take a leaf of the
# tree at the same polarity as the root, never a net that drives the tree.
set eco_max_fanout 8
proc eco_is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]
}

proc eco_tree_nets {root clock {port 0}} {
  set nets [list [list $root 0]]
  set seen [dict create [$root getName] 1]
  set index 0
  while {$index < [llength $nets]} {
    lassign [lindex $nets $index] net parity
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # An input port's tree also holds the delay cells of hold repair
      set pattern [expr {$clock ? {^sg13g2_(buf|inv|dlygate4sd\d)_} : ($port ? {^sg13g2_(buf|dlygate4sd\d)_} : {^sg13g2_buf_})}]
      if {![regexp $pattern $master]} {
        continue
      }
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
        continue
      }
      dict set seen [$output getName] 1
      lappend nets [list $output [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
    }
  }
  return $nets
}

proc eco_net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# A clock leaf for a new register: a net whose loads are all registers
proc eco_register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(dfr|sdf|dlh|dll)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_distance {net x y inst} {
  set best 1e18
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set best [expr {min($best, $d)}]
  }
  return $best
}

# Where no register leaf with room lies within reach of a new register, a
# copy of the nearest leaf's driver on the same parent net gives it a leaf of
# its own at the same depth of the tree.
set eco_leaf_reach 60000
set eco_new_leaves {}
proc eco_new_leaf {root tree inst x y} {
  foreach leaf $::eco_new_leaves {
    lassign $leaf leaf_root net
    if {$leaf_root eq [$root getName] && [eco_net_loads $net] < $::eco_max_fanout
        && [eco_distance $net $x $y $inst] < $::eco_leaf_reach} {
      return $net
    }
  }
  set candidates {}
  foreach entry $tree {
    lassign $entry net parity
    if {$parity != 0 || ![eco_register_leaf $net] || [eco_net_loads $net] == 0} {
      continue
    }
    lappend candidates [list [eco_distance $net $x $y $inst] $net]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set leaf [lindex $candidate 1]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL" || [eco_net_loads $input] >= $::eco_max_fanout} {
      continue
    }
    set master [$buffer getMaster]
    set name "${::eco_prefix}clkbuf_[expr {[llength $::eco_new_leaves] + 1}]"
    set copy [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${::eco_prefix}clknet_[expr {[llength $::eco_new_leaves] + 1}]"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm [[$driver getMTerm] getName]] connect $net
    lassign [eco_find_site [$master getWidth] $x $y] site_x site_y
    eco_place $copy $site_x $site_y
    lappend ::eco_new_cells $name
    lappend ::eco_new_leaves [list [$root getName] $net]
    eco_touch $input
    eco_touch $net
    puts "eco: new leaf $name ([$master getName]) on [$input getName], beside [$buffer getName]"
    return $net
  }
  eco_fail "no parent net with room for a new leaf of [$root getName]"
}

# Where a register or macro drives a full net, a buffer on that net takes
# over the start's load nearest to the new pin, and the new pin joins the
# buffer.
proc eco_split_net {root inst x y} {
  set nearest ""
  set nearest_distance 1e18
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $::eco_new_cells [[$iterm getInst] getName]] >= 0} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $d
    }
  }
  if {$nearest eq ""} {
    eco_fail "no load of [$root getName] to move for [$inst getName]"
  }
  set number [expr {[llength $::eco_clones] + 1}]
  set master [eco_master sg13g2_buf_2]
  set name "${::eco_prefix}split_$number"
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${::eco_prefix}splitnet_$number"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  set moved "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  $nearest disconnect
  $nearest connect $net
  lassign [eco_find_site [$master getWidth] $x $y] site_x site_y
  eco_place $buffer $site_x $site_y
  lappend ::eco_new_cells $name
  lappend ::eco_clones [list [$root getName] $net]
  eco_touch $root
  eco_touch $net
  puts "eco: split $name on [$root getName], which takes $moved"
  return $net
}

# Where every net of a kept signal's tree is full, a copy of the root's
# driver on the same inputs gives the new pin a net of its own.
set eco_clones {}
proc eco_clone_driver {root inst x y} {
  foreach clone $::eco_clones {
    lassign $clone clone_root net
    if {$clone_root eq [$root getName] && [eco_net_loads $net] < $::eco_max_fanout} {
      return $net
    }
  }
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    eco_fail "no net of the tree of [$root getName] has room for [$inst getName], and no cell drives it"
  }
  set original [$driver getInst]
  set master [$original getMaster]
  if {[regexp {^sg13g2_(dfr|sdf|dll|dlh|slgcp|lgcp|tie)} [$master getName]] || [$master isBlock]} {
    return [eco_split_net $root $inst $x $y]
  }
  set inputs {}
  foreach iterm [$original getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [eco_net_loads $net] >= $::eco_max_fanout} {
      eco_fail "no net of the tree of [$root getName] has room for [$inst getName], nor an input of its driver [$original getName]"
    }
    lappend inputs [list [[$iterm getMTerm] getName] $net]
  }
  set number [expr {[llength $::eco_clones] + 1}]
  set name "${::eco_prefix}clone_$number"
  set copy [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${::eco_prefix}clonenet_$number"]
  foreach input $inputs {
    lassign $input pin input_net
    [$copy findITerm $pin] connect $input_net
    eco_touch $input_net
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $net
  lassign [eco_find_site [$master getWidth] $x $y] site_x site_y
  eco_place $copy $site_x $site_y
  lappend ::eco_new_cells $name
  lappend ::eco_clones [list [$root getName] $net]
  eco_touch $net
  puts "eco: clone $name of [$original getName] ([$master getName]) for [$root getName]"
  return $net
}

# Where the ECO asks for it, a new pin more than ECO_TAP_SPAN um from its
# kept net takes the signal through a buffer beside the net's nearest pin,
# so that the long new wire does not load a net whose timing is closed
set eco_tap_span [expr {[info exists ::env(ECO_TAP_SPAN)] && $::env(ECO_TAP_SPAN) ne "" ? $::env(ECO_TAP_SPAN) * 1000 : 0}]
set eco_tap_buffers {}
proc eco_tap_buffer {net inst x y} {
  foreach entry $::eco_tap_buffers {
    lassign $entry kept buffer driven
    set box [$buffer getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$kept eq [$net getName] && $d <= $::eco_tap_span && [eco_net_loads $driven] < $::eco_max_fanout} {
      return $driven
    }
  }
  set nearest ""
  set nearest_distance 1e18
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $nearest_distance} {
      set nearest $box
      set nearest_distance $d
    }
  }
  set number [expr {[llength $::eco_tap_buffers] + 1}]
  set master [eco_master sg13g2_buf_4]
  set name "${::eco_prefix}tap_$number"
  set buffer [odb::dbInst_create $::block $master $name]
  set driven [odb::dbNet_create $::block "${::eco_prefix}tapnet_$number"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  lassign [eco_find_site [$master getWidth] [expr {([$nearest xMin] + [$nearest xMax]) / 2}] [expr {([$nearest yMin] + [$nearest yMax]) / 2}]] site_x site_y
  eco_place $buffer $site_x $site_y
  lappend ::eco_new_cells $name
  lappend ::eco_tap_buffers [list [$net getName] $buffer $driven]
  eco_touch $net
  eco_touch $driven
  puts "eco: buffer $name on [$net getName] for [$inst getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
  return $driven
}

set eco_tap_report {}
foreach tap $eco_taps {
  lassign $tap inst_name pin kind
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$iterm getNet]
  set clock [expr {$kind eq "clock"}]
  set port [expr {$kind eq "port"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  set tree [eco_tree_nets $root $clock $port]
  foreach entry $tree {
    lassign $entry net parity
    if {$parity != 0} {
      continue
    }
    if {$clock && ![eco_register_leaf $net]} {
      continue
    }
    # A data input port keeps its buffer in front of every gate
    if {$port && $net eq $root} {
      continue
    }
    set loads [eco_net_loads $net]
    if {$net ne $root} {
      incr loads
    }
    if {$loads > $eco_max_fanout} {
      continue
    }
    set distance [eco_distance $net $x $y $inst]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$clock && $best_distance > $eco_leaf_reach} {
    set best [eco_new_leaf $root $tree $inst $x $y]
    set best_distance [eco_distance $best $x $y $inst]
  }
  if {$best eq "" && $port} {
    foreach entry $tree {
      lassign $entry net parity
      if {$net ne $root && $parity == 0} {
        set best [eco_clone_driver $net $inst $x $y]
        break
      }
    }
  } elseif {$best eq "" && !$clock} {
    set best [eco_clone_driver $root $inst $x $y]
  }
  if {$best ne ""} {
    set best_distance [eco_distance $best $x $y $inst]
  }
  if {$best eq ""} {
    eco_fail "no net of the tree of [$root getName] has room for $inst_name/$pin"
  }
  if {!$clock && $eco_tap_span > 0 && $best_distance > $eco_tap_span} {
    set best [eco_tap_buffer $best $inst $x $y]
    set best_distance [eco_distance $best $x $y $inst]
  }
  if {$best ne $root} {
    $iterm disconnect
    $iterm connect $best
    eco_touch $best
  }
  lappend eco_tap_report "$inst_name/$pin on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
foreach line $eco_tap_report {
  puts "eco: tap $line"
}

# Spare gates, where the level asks for them
if {[info exists ::env(ECO_SPARES_TCL)] && $::env(ECO_SPARES_TCL) ne ""} {
  source $::env(ECO_SPARES_TCL)
}

# Supplies of the new cells
global_connect

# Route what changed: the touched nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Repair antennas on what the ECO routed, and route again if diodes went in
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco: antenna round $round, $violations violations"
  if {$violations == 0} {
    break
  }
  repair_antennas
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# Lists for the frozen check
set listing [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach name $eco_new_cells {
  puts $listing "added $name [[[$block findInst $name] getMaster] getName]"
}
if {[info exists spare_cells]} {
  foreach name [concat $spare_cells $spare_ties] {
    puts $listing "spare $name [[[$block findInst $name] getMaster] getName]"
  }
}
foreach name $eco_removed {
  puts $listing "removed $name"
}
foreach name [lsort $eco_displaced] {
  puts $listing "displaced $name"
}
close $listing
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_removed] removed, [llength $eco_displaced] filler cells displaced"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
