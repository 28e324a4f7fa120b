# Power grid shared by both levels

# Rails are picked up on Metal4 stubs under each TopMetal1 strap. Metal4
# joins Metal5 straps of 1.0 um that sit centred between two reserved Metal5
# tracks, and Metal5 joins TopMetal1. No via stack runs from Metal1 to
# TopMetal1 directly, because only one rail in four could take one.

set ::grid_top_pitch 70.56
set ::grid_top_width 2.2
set ::grid_stub_width 1.2
set ::grid_metal5_pitch 30.24
set ::grid_metal5_width 1.0

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Return the offset of the first Metal5 strap from a reference y (um) that puts the strap
# centre halfway between reserved tracks, which lie at multiples of four
# Metal5 pitches from the die origin. The grid generator counts strap offsets
# to the strap centre.
proc metal5_strap_offset {reference_y} {
  set layer [[[ord::get_db] getTech] findLayer Metal5]
  set period [expr {4 * [microns [$layer getPitch]]}]
  set centre [expr {$period / 2.0}]
  set offset [expr {fmod($centre - $reference_y, $period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $period}]
  }
  return [format %.3f $offset]
}

# Build the standard-cell grid of rails, stubs and straps
proc build_core_grid {top_offset} {
  lassign [core_box] core_left core_bottom

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal4 -width $::grid_stub_width -pitch $::grid_top_pitch -offset $top_offset
  add_pdn_stripe -grid core -layer Metal5 -width $::grid_metal5_width -pitch $::grid_metal5_pitch \
    -offset [metal5_strap_offset $core_bottom]
  add_pdn_stripe -grid core -layer TopMetal1 -width $::grid_top_width -pitch $::grid_top_pitch -offset $top_offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 Metal4}
  add_pdn_connect -grid core -layers {Metal4 Metal5}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# Build one SRAM grid per instance, with Metal5 straps across the macro's
# Metal4 supply pins, so that each strap set lines up with the reserved tracks
proc build_sram_grids {} {
  foreach inst [instances_of RM_IHPSG13_*] {
    set name [$inst getName]
    set bottom [microns [lindex [$inst getLocation] 1]]
    regsub -all {[][{}()*+?.\\^$|]} $name {\\&} pattern
    define_pdn_grid -name "sram_$name" -macro -instances [list "^$pattern\$"] -grid_over_boundary
    add_pdn_stripe -grid "sram_$name" -layer Metal5 -width $::grid_metal5_width -pitch $::grid_metal5_pitch \
      -offset [metal5_strap_offset $bottom]
    add_pdn_connect -grid "sram_$name" -layers {Metal4 Metal5}
    add_pdn_connect -grid "sram_$name" -layers {Metal5 TopMetal1}
  }
}
