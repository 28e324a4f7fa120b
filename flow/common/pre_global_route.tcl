# Before global routing

source $::env(FLOW_COMMON)/padding.tcl
source $::env(FLOW_COMMON)/route_layers.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl

# Hold clock trunks to their layers net by net, where the tool has a command for it
if {[info exists ::env(CLOCK_TRUNK_TCL)] && [file exists $::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}

# Take the tree's non-default rule off the clock nets. Its double spacing left
# no free Metal4 track over the output pin of the gated clock's root in two top
# layouts, so the router ran that trunk on Metal2 and Metal3 beyond pin
# access. No limit asks for the wider spacing.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "clock: non-default rule taken off $ruled nets"
