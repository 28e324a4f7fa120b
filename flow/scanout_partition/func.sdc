# Scanout partition functional mode

# Clock
set core_period 6.4549
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode off
# Tie scan_en and scan_mode low, because in func the chains never shift and the lane clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# Boundary from the top
set top_inputs [get_ports {core_rst_n pf_* line_* cfg_* scan_in*}]
set_input_delay {*}$core_reference -max 3.1 $top_inputs
set_input_delay {*}$core_reference -min 0.0 $top_inputs

# Boundary to the top
set top_outputs [get_ports {stat_* scan_out*}]
set_output_delay {*}$core_reference -max 3.1 $top_outputs
set_output_delay {*}$core_reference -min 0.0 $top_outputs

# Source drivers
set sd_outputs [get_ports {sd_data* sd_valid}]
set_output_delay {*}$core_reference -max 3.5 $sd_outputs
set_output_delay {*}$core_reference -min 0.0 $sd_outputs
