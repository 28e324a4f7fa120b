# Superion-FBC in a chip, functional mode

# Clocks at the block's pins
create_clock -name core_clk -period 6.4549 [get_ports core_clk]
create_clock -name host_clk -period 8.0 [get_ports host_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
# Propagate the block's clocks, so that its Liberty view adds the tree from each clock pin to the registers. With ideal clocks that tree drops out.
set_propagated_clock [get_clocks {core_clk host_clk apb_clk}]

# Clocks of the chip's registers at the ports
# These registers are clocked at the block's mean insertion delay, as a chip tree balanced to the block would give. The readback sets that latency for each corner from the block's Liberty view.
create_clock -name core_clk_chip -period 6.4549
create_clock -name host_clk_chip -period 8.0
create_clock -name apb_clk_chip -period 40.0
set_clock_uncertainty -setup 0.20 [get_clocks {core_clk core_clk_chip}]
set_clock_uncertainty -setup 0.25 [get_clocks {host_clk host_clk_chip}]
set_clock_uncertainty -setup 0.80 [get_clocks {apb_clk apb_clk_chip}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode off
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Line timing and GRAM
set core_inputs [get_ports {line_strobe line_first gram_ready gram_rvalid gram_rdata*}]
set_input_delay -clock core_clk_chip -max 2.9 $core_inputs
set_input_delay -clock core_clk_chip -min 0.0 $core_inputs
set gram_outputs [get_ports {gram_req gram_we gram_addr* gram_wdata*}]
set_output_delay -clock core_clk_chip -max 2.9 $gram_outputs
set_output_delay -clock core_clk_chip -min 0.0 $gram_outputs

# Source drivers
set sd_outputs [get_ports {sd_data* sd_valid*}]
set_output_delay -clock core_clk_chip -max 2.6 $sd_outputs
set_output_delay -clock core_clk_chip -min 0.0 $sd_outputs

# Host pixel port
set host_inputs [get_ports {host_valid host_pixel*}]
set_input_delay -clock host_clk_chip -max 4.4 $host_inputs
set_input_delay -clock host_clk_chip -min 0.0 $host_inputs
set_output_delay -clock host_clk_chip -max 4.4 [get_ports host_ready]
set_output_delay -clock host_clk_chip -min 0.0 [get_ports host_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay -clock apb_clk_chip -max 16.0 $apb_inputs
set_input_delay -clock apb_clk_chip -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -clock apb_clk_chip -max 16.0 $apb_outputs
set_output_delay -clock apb_clk_chip -min 0.0 $apb_outputs
