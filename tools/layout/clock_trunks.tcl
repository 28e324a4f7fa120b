# Clock trunks on Metal4 and Metal5

# Hold every clock net that drives a buffer, inverter, delay cell or clock
# gate to Metal4 and Metal5 with the router's per-net layer setting. The layer
# range of set_routing_layers -clock leaves out nets that stay inside one
# routing cell.
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate4sd\d)_} $master]} {
      lappend trunks [$net getName]
      break
    }
  }
}
set_net_routing -layers Metal4-Metal5 [get_nets $trunks]
puts "clock: [llength $trunks] trunk nets held to Metal4 and Metal5"
