# After detailed routing

# Give this session the routing layers again, because the repair below
# reroutes the nets that it touches and the layer settings of global routing
# do not stay with the database. Without them one top layout had a clock
# trunk of about 300 um on Metal2 and Metal3.
source $::env(FLOW_COMMON)/route_layers.tcl
if {[info exists ::env(CLOCK_TRUNK_TCL)] && [file exists $::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}

source $::env(FLOW_COMMON)/port_buffers.tcl

# Repair timing on extracted wires, where the tool has a command for it
if {[info exists ::env(ROUTED_REPAIR_TCL)] && [file exists $::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}
