# Before global routing

source $::env(FLOW_COMMON)/padding.tcl
source $::env(FLOW_COMMON)/route_layers.tcl
