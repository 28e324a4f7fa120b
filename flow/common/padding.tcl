# Padding of large cells

# Give one site on each side to every standard cell with five or more signal
# pins. The pin count is read from the kit's LEF as loaded, so scan flops and
# cells that repair adds later are covered.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= 5} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

proc apply_cell_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "padding: one site each side on [llength $masters] masters"
}

apply_cell_padding
