source flow/common.tcl
source flow/corners.tcl

# the last misses as sign-off times them: its parasitics of this same layout, corner by corner
set_thread_count $thread_count
set timing_scenes {}
read_corner_libraries
read_db $layout_dir/eco.odb
set parasitics_dir $::env(SIGNOFF_PARASITICS)
set scene_parasitics {}
dict for {corner names} $timing_corners {
    set spef $parasitics_dir/[lindex $names 0].spef
    if {![file readable $spef]} {
        error "signoff eco: no parasitics of corner $corner in $parasitics_dir"
    }
    read_spef -name $corner $spef
    dict set scene_parasitics $corner $corner
}
set ::clock_tree_built 1
read_mode_setup
propagate_clocks
set_routing_layers -signal $signal_layers

set misses {}
foreach scene $timing_scenes {
    foreach check {max min} {
        set slack [worst_slack -$check -scene $scene]
        if {$slack < $signoff_eco_margin} {
            lappend misses "$scene $check [format %.3f $slack]"
        }
    }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
puts "signoff eco: [llength $misses] scenes under the margin and $limit_misses slew, load or fanout misses[expr {[llength $misses] ? ", [join $misses {, }]" : ""}]"

remove_fillers
global_route -start_incremental
repair_design -slew_margin $signoff_eco_limit_margin -cap_margin $signoff_eco_limit_margin
repair_timing -setup -setup_margin $signoff_eco_margin
repair_timing -hold -hold_margin $signoff_eco_margin
detailed_placement
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $layout_dir/signoff_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set antennas [check_antennas -report_file $layout_dir/signoff_eco_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $layout_dir/signoff_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage signoff_eco
write_def $layout_dir/${top}_final.def
write_verilog $layout_dir/${top}_final.v
puts "signoff eco: [router_violations $layout_dir/signoff_eco_drc.rpt] router violations, [check_antennas] antenna violations"

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing signoff_eco
