# After the floorplan: scan swap

source $::env(FLOW_COMMON)/scan.tcl
scan_swap $::env(SCAN_ENABLE_PORT)
