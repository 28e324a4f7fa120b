# Netlist and parasitics of a level

# Load the stage
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb $stage.sdc
puts "export: $::env(DESIGN_NAME) at $stage"

# Extract a routed stage and estimate the others from the placement
set wires none
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
  puts "export: netlist alone"
} elseif {[regexp {^[56]_} $stage]} {
  puts "export: extracting the routed wires"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(CHECK_SPEF)
  set wires extracted
} else {
  puts "export: wires estimated from the placement"
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  set wires estimated
}
set info [open [file rootname $::env(CHECK_NETLIST)].stage w]
puts $info "level $::env(DESIGN_NAME)"
puts $info "stage $stage"
puts $info "wires $wires"
close $info

# Write the netlist last, which marks the export complete
write_verilog $::env(CHECK_NETLIST).part
file rename -force $::env(CHECK_NETLIST).part $::env(CHECK_NETLIST)
puts "export: wrote $::env(CHECK_NETLIST)"
