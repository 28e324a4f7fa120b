# Scanout partition scan shift mode

# Clock
set shift_period 50.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.80 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode on
# Tie scan_en and scan_mode high, because shift holds the mux-D flops on their scan inputs and opens the lane clock gates.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Reference register
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set port_budget [expr {0.2 * $shift_period}]

# Every functional and scan port
set shift_inputs [get_ports {core_rst_n pf_* line_* cfg_* scan_in*}]
set_input_delay {*}$core_reference -max $port_budget $shift_inputs
set_input_delay {*}$core_reference -min 0.0 $shift_inputs
set shift_outputs [get_ports {stat_* sd_data* sd_valid scan_out*}]
set_output_delay {*}$core_reference -max $port_budget $shift_outputs
set_output_delay {*}$core_reference -min 0.0 $shift_outputs
