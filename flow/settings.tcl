# kit, with the views that sign-off reads: the flow platform's where it has them, else the kit's own
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set cell_lib $kit_platform/lib/sg13g2_stdcell_$corner.lib
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs [lindex [glob -nocomplain $kit_platform/lef/$master.lef $kit/sg13g2_sram/lef/$master.lef] 0]
    lappend macro_libs [lindex [glob -nocomplain $kit_platform/lib/${master}_$corner.lib $kit/sg13g2_sram/lib/${master}_$corner.lib] 0]
}
set site CoreSite
set site_width 0.48
set row_height 3.78

# design
set top brx
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set sdc_file constraints/brx_func.sdc
set thread_count 4

# clock gates come only through the cgate wrapper, sighold is a bus keeper, and dfrbp_2 is barred as in the kit's flow
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cell sg13g2_slgcp_1

# synthesis: clock gates only where the RTL instantiates them; a level may let synthesis turn registers'
# enables into gates, with a weight on power (1% of power worth that many % of area)
set synth_clock_gating 0
set synth_power_weight 0
set signal_layers Metal2-Metal5

# floorplan: outline
set utilization 0.53
set aspect_ratio 1.6
set core_margin_x 10.08
set core_margin_y 11.34

# standard-cell area of the final layout against that of synthesis, from the last routed run
# (run 09: 831,928 um2 synthesized, 1,022,100 um2 placed without fill), for scan, the trees, hold and repair
set final_growth 1.2286

# floorplan: history field
# rows 1 to 4 from north, rows 1 and 2 facing channel A and rows 3 and 4 channel B
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_pattern {*}
set bank_index {^[^0-9]*([0-9]+)}
set bank_rows {{0 1 R0} {2 3 MX} {4 5 R0} {6 7 MX}}
set field_west_gap 40.32
# the column gap is the only way north and south inside the field: nine gcells, since at seven its
# mouth into channel A took 31 of 30 tracks (run 11), and at eight 29 of 28 once the reset repair had
# moved the placement (run 53)
set column_gap 64.8
# the street is at least this tall; the banks' pin edges lie on the global router's gcell lines
set street_height 37.8
set gcell_size 7.2

# channel height from the bus wires that enter each channel from the east
# metal3 shares its tracks with the slices' own wiring, metal5 over a channel carries no strap
# the planned 460 wires left 1,363 congested regions at global route: with two lanes channel A's east
# mouth carries 717 nets, which must turn in the channel, so the channel is sized for 900
set channel_wires 900
set channel_min 120.0
array set track_pitch {Metal3 0.42 Metal5 0.42}
array set track_share {Metal3 0.5 Metal5 1.0}

# floorplan: south band, west to east, pins north
set south_macros {
    {RM_IHPSG13_1P_256x32_c2_bm_bist *}
    {RM_IHPSG13_1P_256x16_c2_bm_bist *}
    {RM_IHPSG13_1P_64x64_c2_bm_bist *fft*}
    {RM_IHPSG13_1P_64x64_c2_bm_bist *det*}
}
set south_gap 24.96

# floorplan: north band, east end, pins south
set north_macros {
    {RM_IHPSG13_1P_256x48_c2_bm_bist *}
}

# floorplan: keep-out around every macro, narrower in y, where the pin edges are
set halo_x 10.08
set halo_y 7.56
set row_min_width 20.16

# floorplan: pins by side
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set west_pins {rx_*}
set east_pins {live_* dsc_* dec_* rpl_*}
set north_pins {clk rst_n axi_aclk axi_aresetn s_axi_* tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}

# scan
array set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains {
    clk {0 1 2 3 4 5}
    axi_aclk {6}
    tck {7}
}
set sync_first_stage {*sync*stage1*}
set clock_buffers {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

# power grid
# about 67 mW at peak is 56 mA per rail at 1.2 V and 70 mA at 1.25 times, fed at five taps of each rail,
# and the sign-off drop limit of 1.6% is 19 mV at peak
set supply_nets {VDD VSS}
set rail_width 0.44

# topmetal1: an edge tap's strap carries 14 mA at 1.25 times, and 70% of 15 mA/um needs 1.4 um
# 6 um pairs about every 100 um are 6% of topmetal1 per net, 0.35 ohm a square, under 2 mV from a tap to mid-height
set top_strap_width 6.0
set top_strap_spacing 4.0
set top_strap_pitch_target 100.0

# metal5 spreads current east-west, each strap midway between two rails and so clear of their via stacks
# the 665 um west of the W/4 column drops about 7 mV at 6% of metal5 per net: 2.4 um every ten rows, VSS five rows above VDD
set strap_width 2.4
set strap_rows 5

# the center street under the center tap: a strap between every two rails, 63% of metal5
set street_strap_width 2.4
set street_strap_rows 1

# over a macro, metal5 must cross every metal4 supply pin, and the VDD! pins reach only 38.8 um in from the pin edge
set macro_strap_width 2.4
set macro_strap_pitch 25.2

# rails join topmetal1 through stacks two cuts wide: a stack the strap's width closed 6 of every 7.2 um
# of metal2 to metal4 under each strap pair in every row, and a rail's few microamperes need no more
set rail_stack_columns 2

# supply pins, VDD and VSS side by side
set tap_pin_size 10.0

# placement
set place_density 0.60

# clock gates: a gate whose registers lie in both channels gets a clone for each channel after global
# placement; brx leaves them as synthesis gives them
set channel_gate_clones 0
set channel_gate_master sg13g2_slgcp_1
set read_split_buffer sg13g2_buf_2
set band_density_max 0.70

# detailed placement: placed setup slack may miss by 5% of the period, which the tree and repair recover
set setup_margin 0.0
set placed_slack_share 0.05

# modes from the clock tree on, each timed at every corner
set timing_modes {
    func constraints/brx_func.sdc
    shift constraints/brx_shift.sdc
}

# corners from the clock tree on: cell and macro views of each
set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# clock tree
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.3
set hold_margin 0.1

# a macro holds its address and data about 1 ns after the clock at the slow corner, so its clock may come
# early by up to 0.3 ns; the tree aims at 0.1 to 0.2 ns on its estimate, since routing moved leads by up to
# 0.08 ns and the fast corner shrinks them
set macro_lead_min 0.1
set macro_lead_max 0.2

# axi_aclk is brought to clk's arrival at the crossing registers by buffers at its root
set balance_buffer sg13g2_buf_2
set balance_step 0.1
set balance_limit 40

# global route: metal1 reaches pins only, and topmetal1 belongs to the grid
set clock_layers Metal2-Metal5
# the history channels and the column gap need every track: 0.65, 0.5 and 0.15 left five times the congested gcells
set route_adjustments {
    Metal2 0.1
    Metal3 0.0
    Metal4-Metal5 0.0
}
set route_hold_margin 0.05

set antenna_diode sg13g2_antennanp
set antenna_margin 30

# detailed route
set route_threads 8
set route_time_limit 900

# eco: sign-off reads the slow corner's wires with about 11% more resistance and capacitance than the
# flow's extraction, so the stage repairs every path and pin inside these margins
set eco_limit_margin 20
set eco_setup_margin 0.4

# eco on sign-off's parasitics: a path of 2 ns of wire across the die read +0.060 ns on the flow's extraction
# and -0.333 ns at sign-off (run 15), so the last repair reads sign-off's own, and keeps these margins
set signoff_eco_margin 0.05
set signoff_eco_limit_margin 5

# ports that the modes hold constant, whose nets the last repair checks with the case analysis lifted; none at
# brx, whose test ports' trees pass sign-off's slew and load checks as the flow builds them
set constant_repair_ports {}

# the clock figures of the specification on sign-off's parasitics at both corners: routing moved macro leads
# by up to 0.09 ns and made one gated branch 0.5 ns late through a detour (run 16), so the stage aims inside
# the specification's window of 0.5 ns and lead of 0 to 0.3 ns by these margins
set clock_window 0.5
set clock_window_margin 0.05
set clock_lead_aim {0.04 0.26}
set clock_fix_rounds 4

# finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set extraction_rules $kit_platform/rcx_patterns.rules
# the kit's resistance of one cut in ohms, which sign-off's extraction and drop analysis use; the platform's
# views give a tenth of it, which read a 2.5 ns slew on a long net as 1.4 ns (run 14)
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# hand-off views, each corner in a session of its own
set view_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
