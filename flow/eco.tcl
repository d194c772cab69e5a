source flow/common.tcl
source flow/corners.tcl

open_corner_stage finish

# the last misses on extracted wires, and every path and pin inside the margins that sign-off's
# extraction takes away: repaired, then the changed nets routed again around the rest
extract_parasitics -ext_model_file $extraction_rules -for_timing
set misses {}
foreach scene $timing_scenes {
    foreach check {max min} {
        set slack [worst_slack -$check -scene $scene]
        if {$slack < 0} {
            lappend misses "$scene $check [format %.3f $slack]"
        }
    }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
puts "eco: [llength $misses] timing misses and $limit_misses slew, load or fanout misses before the change[expr {[llength $misses] ? ", [join $misses {, }]" : ""}]"

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco
write_def $layout_dir/eco.def
write_verilog $layout_dir/eco.v
puts "eco: [router_violations $layout_dir/eco_drc.rpt] router violations, [check_antennas] antenna violations"

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing eco
