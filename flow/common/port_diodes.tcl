# Antenna diodes at a partition's inputs

# The top's wire into a partition input ends on gates inside the partition,
# and its metal counts into their cumulative antenna ratio. Put one
# sg13g2_antennanp inside the core beside each input pin, on the pin's own
# net, so that the joined net carries a diode wherever the top routes it. The
# partition's LEF then gives the diode's area with the pin. Run after the
# ports are buffered, so that the diode stays on the net that reaches the pin,
# and before legalization, which settles the diodes next to their pins.
proc add_port_diodes {skip_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "port diodes: no sg13g2_antennanp in the loaded libraries"
  }
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$bterm getName]
    if {[lsearch -exact $skip_ports $port] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set diode [odb::dbInst_create $block $master "port_diode_[regsub -all {\W} $port _]"]
    [$diode findITerm A] connect $net
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "port diodes: $added diodes beside the input pins"
  if {$added == 0} {
    error "port diodes: no input pin took a diode"
  }
}
