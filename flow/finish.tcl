source flow/common.tcl
source flow/corners.tcl

open_corner_stage detail_route

# antennas that the router left: diodes, then the router once more over the touched nets
set antennas [check_antennas -report_file $layout_dir/finish_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement -verbose
    set_thread_count $route_threads
    detailed_route -output_drc $layout_dir/finish_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    set antennas [check_antennas -report_file $layout_dir/finish_antennas.rpt]
}
puts "finish: $antennas antenna violations"

# fill cells alone: the kit's decap cells break the metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage finish 1
puts "finish: [router_violations $layout_dir/finish_drc.rpt] router violations"

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing finish
