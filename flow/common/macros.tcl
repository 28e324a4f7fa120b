# Macro placement helpers

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# Instances of a master, sorted by name, so that lane 0 comes before lane 1
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Place a macro by the lower-left corner of its outline and fix it there
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-48s %-40s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}
