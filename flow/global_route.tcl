source flow/common.tcl
source flow/corners.tcl

open_corner_stage cts

# capacity kept back by layer
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# congestion is accepted here and judged at the end of the stage, so that its report and database are kept
set congestion_report $layout_dir/global_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# repair on the routed estimate, then the touched nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# antenna diodes on the global routes, with margin, so that detailed routing starts clean
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route

# detailed routing starts only from a global route whose congestion the router can clear in its first passes:
# a few dozen gcells one or two tracks over, seen to end with no marker (runs 05 and 07); more stops here
set report [open $congestion_report]
set congested [regexp -all -line {^violation type:} [read $report]]
close $report
if {$congested > $congested_gcells_max} {
    save_stage global_route_congested
    error "global route: $congested congested gcell regions, listed in $congestion_report"
}
puts "global route: $congested congested gcell regions, at most $congested_gcells_max allowed"

save_stage global_route
