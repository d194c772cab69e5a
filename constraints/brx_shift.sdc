# clocks, all three from the tester in phase
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: resets straight from their ports, clock gates open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester holds the core reset released during shift and applies a reset only with the clocks stopped
set_case_analysis 1 [get_ports rst_n]
# the same for the axi reset
set_case_analysis 1 [get_ports axi_aresetn]
# the same for the jtag reset
set_case_analysis 1 [get_ports trst_n]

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

# chains 0 to 5 and every port of the core domain: 40% of the shift period
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {rx_* live_* dsc_* dec_* rpl_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports -filter "direction == output" {live_* dsc_* dec_* rpl_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# chain 6 and the axi4-lite slave
set axi [at_mean_arrival axi_aclk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[6]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[6]}]
set_input_delay {*}$axi -max 16.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 16.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# chain 7 and the jtag port
set tap [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi scan_in[7]}]
set tap_outputs [get_ports {tdo scan_out[7]}]
set_input_delay {*}$tap -max 16.0 $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -max 16.0 $tap_outputs
set_output_delay {*}$tap -min 0.0 $tap_outputs

# the bist run request and status cross between tck and clk through two-flop synchronizers, whose first stages take
# their scan input in shift, so the functional crossing keeps the bound it has in func and no hold check
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# the same bound for the return direction
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold check on the functional crossing
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# the same for the return direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
