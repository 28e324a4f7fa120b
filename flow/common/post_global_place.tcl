# After the first global placement: stitch the scan chains

source $::env(FLOW_COMMON)/scan.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_FIRST_STAGE)

# A partition puts a diode beside each input pin but its clock
if {[info exists ::env(PORT_DIODES)] && $::env(PORT_DIODES)} {
  source $::env(FLOW_COMMON)/port_diodes.tcl
  add_port_diodes $::env(PORT_DIODE_SKIP)
}
