# clocks
create_clock -name clk -period 8.333 [get_ports clk]
# axi_aclk is clk's source divided by two outside the block, so its period is exactly two of clk's;
# 16.667 would leave 1 ps between the two edges that coincide
create_clock -name axi_aclk -period 16.666 -waveform {0 8.333} [get_ports axi_aclk]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: scan and test muxes held off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports -filter "direction == output" {live_* dsc_* dec_* rpl_*}]

source /opt/signoff/sdc.tcl

# clk: sample input, west
set core [at_mean_arrival clk]
set rx_inputs [get_ports rx_*]
set_input_delay {*}$core -max 3.3 $rx_inputs
set_input_delay {*}$core -min 0.0 $rx_inputs

# clk: live, descriptor, decision and replay streams, east
set east_inputs [get_ports -filter "direction == input" {live_* dsc_* dec_* rpl_*}]
set east_outputs [get_ports -filter "direction == output" {live_* dsc_* dec_* rpl_*}]
set_input_delay {*}$core -max 3.8 $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs
set_output_delay {*}$core -max 3.8 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# axi_aclk: axi4-lite slave, north
set axi [at_mean_arrival axi_aclk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 8.3 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 8.3 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# tck: jtag, north
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 16.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# scan ports carry data only in shift mode and are held in functional mode, so only their wires are bounded
set_max_delay 8.333 -ignore_clock_latency -from [get_ports scan_in*]
# the same bound on the scan outputs
set_max_delay 8.333 -ignore_clock_latency -to [get_ports scan_out*]
# no hold check on ports that carry no functional data
set_false_path -hold -from [get_ports scan_in*]
# the same for the scan outputs
set_false_path -hold -to [get_ports scan_out*]

# resets assert asynchronously and release through reset_sync, so only the wire to the synchronizers is bounded
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn trst_n}]
# no hold check on an asynchronous reset input
set_false_path -hold -from [get_ports {rst_n axi_aresetn trst_n}]

# tck and clk are asynchronous, and the tap and the mbist engine pass held data through sync2, so the wire is bounded to one clk period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# the same bound for the return direction
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# hold means nothing between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# the same for the return direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
