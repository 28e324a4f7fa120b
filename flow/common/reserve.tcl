# Reserved Metal5 tracks

# Block every fourth Metal5 track across the die, at multiples of four pitches
# from the die origin. The blockage is one minimum wire wide, so the
# neighbouring tracks stay usable.
proc reserve_metal5_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer Metal5]
  set period [expr {4 * [$layer getPitch]}]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]

  set count 0
  for {set y 0} {$y <= [$die yMax]} {incr y $period} {
    set bottom [expr {max($y - $half_width, [$die yMin])}]
    set top [expr {min($y + $half_width, [$die yMax])}]
    if {$top <= $bottom} {
      continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] $top
    incr count
  }
  puts "reserve: $count Metal5 tracks blocked at a period of [expr {$period / double([$tech getDbUnitsPerMicron])}] um"
}
