# Superion-FBC functional mode

# Clocks
set core_period 6.4549
set host_period 8.0
set apb_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks host_clk]
set_clock_uncertainty -setup 0.80 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk apb_clk}]

# Test mode off
# Tie scan_en and scan_mode low, because in func the chains never shift, the clock gates follow their enables and each reset passes through its synchronizer.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Reference registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set host_reference [at_mean_arrival host_clk]
set apb_reference [at_mean_arrival apb_clk]

# Line timing and GRAM
set core_inputs [get_ports {line_strobe line_first gram_ready gram_rvalid gram_rdata*}]
set_input_delay {*}$core_reference -max 2.9 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set gram_outputs [get_ports {gram_req gram_we gram_addr* gram_wdata*}]
set_output_delay {*}$core_reference -max 2.9 $gram_outputs
set_output_delay {*}$core_reference -min 0.0 $gram_outputs

# Source drivers
set sd_outputs [get_ports {sd_data* sd_valid*}]
set_output_delay {*}$core_reference -max 2.6 $sd_outputs
set_output_delay {*}$core_reference -min 0.0 $sd_outputs

# Host pixel port
set host_inputs [get_ports {host_valid host_pixel*}]
set_input_delay {*}$host_reference -max 4.4 $host_inputs
set_input_delay {*}$host_reference -min 0.0 $host_inputs
set_output_delay {*}$host_reference -max 4.4 [get_ports host_ready]
set_output_delay {*}$host_reference -min 0.0 [get_ports host_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_reference -max 16.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_reference -max 16.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Scan chains
# Give the idle scan ports the GRAM budget against their chain's clock, so that every port is timed in both modes without an exception. Chains 0 to 16 belong to core_clk, chain 17 to host_clk and chain 18 to apb_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set_input_delay {*}$core_reference -max 2.9 $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_output_delay {*}$core_reference -max 2.9 $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out
set_input_delay {*}$host_reference -max 2.9 [get_ports {scan_in[17]}]
set_input_delay {*}$host_reference -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$host_reference -max 2.9 [get_ports {scan_out[17]}]
set_output_delay {*}$host_reference -min 0.0 [get_ports {scan_out[17]}]
set_input_delay {*}$apb_reference -max 2.9 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_reference -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_reference -max 2.9 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {scan_out[18]}]

# Resets
# Bound each raw reset to one period of its own clock. It is asserted asynchronously, and in func it reaches only the two flops of its reset_sync.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Bound the host reset to the host period, as for the core reset.
set_max_delay -ignore_clock_latency -from [get_ports host_rst_n] $host_period
# Bound the APB reset to the APB period, as for the core reset.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
# Remove the removal check on the raw resets, because their release reaches logic only through a synchronizer.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n apb_rst_n}]

# Host and core crossings
# Bound the host FIFO's Gray write pointer and the host reset level to one core period, so that every bit settles before the same capture edge.
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk] $core_period
# Remove hold between these unrelated clocks, which have no fixed phase to check against.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# Bound the Gray read pointer and the core reset level to one core period, the shorter of the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk] $core_period
# Remove hold between these unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# APB and core crossings
# Bound the handshake request, the carried configuration and the APB reset level to one core period. The carried fields hold still from the request until the acknowledge returns, so the core samples them at least two edges after they settle.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
# Remove hold between these unrelated clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Bound the acknowledge, the configuration call and the status requests to one core period, the shorter of the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
# Remove hold between these unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
