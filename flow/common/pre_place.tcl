# Before a placement or legalization step

source $::env(FLOW_COMMON)/padding.tcl

source $::env(FLOW_COMMON)/port_buffers.tcl
