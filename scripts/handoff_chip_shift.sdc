# Superion-FBC in a chip, scan shift mode

# Clocks at the block's pins
# The tester drives all three clocks in phase from one 20 MHz source.
set shift_period 50.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name host_clk -period $shift_period [get_ports host_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
# Propagate the block's clocks, so that its Liberty view adds the tree from each clock pin to the registers.
set_propagated_clock [get_clocks {core_clk host_clk apb_clk}]

# Clocks of the chip's registers at the ports
# These registers are clocked at the block's mean insertion delay in shift, which the readback sets for each corner from the block's shift view.
create_clock -name core_clk_chip -period $shift_period
create_clock -name host_clk_chip -period $shift_period
create_clock -name apb_clk_chip -period $shift_period
set_clock_uncertainty -setup 0.80 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode on
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budget of every port
set port_budget [expr {0.2 * $shift_period}]

# Core ports
set core_inputs [get_ports {core_rst_n line_strobe line_first gram_ready gram_rvalid gram_rdata* scan_en scan_mode}]
set_input_delay -clock core_clk_chip -max $port_budget $core_inputs
set_input_delay -clock core_clk_chip -min 0.0 $core_inputs
set core_outputs [get_ports {gram_req gram_we gram_addr* gram_wdata* sd_data* sd_valid*}]
set_output_delay -clock core_clk_chip -max $port_budget $core_outputs
set_output_delay -clock core_clk_chip -min 0.0 $core_outputs

# Host ports
set host_inputs [get_ports {host_rst_n host_valid host_pixel*}]
set_input_delay -clock host_clk_chip -max $port_budget $host_inputs
set_input_delay -clock host_clk_chip -min 0.0 $host_inputs
set_output_delay -clock host_clk_chip -max $port_budget [get_ports host_ready]
set_output_delay -clock host_clk_chip -min 0.0 [get_ports host_ready]

# APB ports
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay -clock apb_clk_chip -max $port_budget $apb_inputs
set_input_delay -clock apb_clk_chip -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -clock apb_clk_chip -max $port_budget $apb_outputs
set_output_delay -clock apb_clk_chip -min 0.0 $apb_outputs

# Scan chains
# Chains 0 to 16 shift on core_clk, chain 17 on host_clk and chain 18 on apb_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set_input_delay -clock core_clk_chip -max $port_budget $core_scan_in
set_input_delay -clock core_clk_chip -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_output_delay -clock core_clk_chip -max $port_budget $core_scan_out
set_output_delay -clock core_clk_chip -min 0.0 $core_scan_out
set_input_delay -clock host_clk_chip -max $port_budget [get_ports {scan_in[17]}]
set_input_delay -clock host_clk_chip -min 0.0 [get_ports {scan_in[17]}]
set_output_delay -clock host_clk_chip -max $port_budget [get_ports {scan_out[17]}]
set_output_delay -clock host_clk_chip -min 0.0 [get_ports {scan_out[17]}]
set_input_delay -clock apb_clk_chip -max $port_budget [get_ports {scan_in[18]}]
set_input_delay -clock apb_clk_chip -min 0.0 [get_ports {scan_in[18]}]
set_output_delay -clock apb_clk_chip -max $port_budget [get_ports {scan_out[18]}]
set_output_delay -clock apb_clk_chip -min 0.0 [get_ports {scan_out[18]}]
