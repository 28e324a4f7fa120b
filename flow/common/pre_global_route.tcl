# Before global routing

source $::env(FLOW_COMMON)/padding.tcl
source $::env(FLOW_COMMON)/route_layers.tcl

# Hold clock trunks to their layers net by net, where the tool has a command for it
if {[info exists ::env(CLOCK_TRUNK_TCL)] && [file exists $::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}
