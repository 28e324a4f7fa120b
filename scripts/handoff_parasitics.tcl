# Routed netlist and parasitics of one level

foreach library $env(READBACK_LIBS) {
  read_liberty $library
}

# Link the routed netlist
puts "readback: reading $env(READBACK_NETLIST)"
if {[catch {read_verilog $env(READBACK_NETLIST); link_design $env(READBACK_TOP)} message]} {
  puts "readback: FAIL: $message"
  exit 1
}
puts "readback: linked $env(READBACK_TOP) with [llength [get_cells *]] cells and [llength [get_nets *]] nets"

# Read the parasitics
puts "readback: reading $env(READBACK_SPEF)"
if {[catch {read_spef $env(READBACK_SPEF)} message]} {
  puts "readback: FAIL: $message"
  exit 1
}
report_parasitic_annotation
puts "readback: $env(READBACK_TOP) netlist and parasitics loaded"
