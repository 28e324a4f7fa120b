# Level synthesis
set level [lindex $argv 0]
set work [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synth: $level from [llength $sources] files"

# Read the slow corner, SRAMs last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Read the design
# The top takes the partition as a hardened block, so only its ports are read here.
# Its decoder lane stays a module with the ports of the RTL, because the
# equivalence check of the flat top does not decide and the lane is proved alone.
if {$level eq "superion_fbc"} {
  set_keep_hierarchy -in_place decoder_lane
  read_rtl -top $level -blackbox scanout_partition $sources
  set_reset_inputs {core_rst_n host_rst_n apb_rst_n}
} else {
  read_rtl -top $level $sources
  set_reset_inputs {core_rst_n}
}

# Keep registers as written
# Sign-off compares the netlist with the RTL register by register, so no register may be merged, dropped as constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Take the thread count from SYNTH_THREADS on a shared machine
if {[info exists ::env(SYNTH_THREADS)]} {
  set_thread_count $::env(SYNTH_THREADS)
} else {
  set_thread_count 4
}

# Constraints
read_sdc -read_dir /opt/signoff flow/$level/func.sdc

# Keep instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# Build
synthesize -stages $work/stages
report_results
report_results > $work/results.txt
report_cell_usage > $work/cells.txt
report_checks -path_count 20 > $work/paths.txt
# The flat netlist goes to build/<level>/synth.v, or to SYNTH_NETLIST for a
# patched copy of a level (an ECO's)
if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} {
  write_netlist -flat -paths $::env(SYNTH_NETLIST)
} else {
  write_netlist -flat -paths build/$level/synth.v
}
write_netlist $work/synth_hier.v

# Count logic cells
set total 0
set logic 0
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
    incr logic
  }
}
puts "synth: $level has $total cells, $logic without buffers and ties"
