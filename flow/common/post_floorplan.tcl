# After the floorplan: scan swap

source $::env(FLOW_COMMON)/scan.tcl
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}
scan_swap $::env(SCAN_ENABLE_PORT) $exclude
