# After detailed routing

# Repair timing on extracted wires, where the tool has a command for it
if {[info exists ::env(ROUTED_REPAIR_TCL)] && [file exists $::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}
