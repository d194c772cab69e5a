source flow/common.tcl
source flow/corners.tcl

open_corner_stage cts

# capacity kept back by layer
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# congestion is accepted here and judged at the end of the stage, so that its report and database are kept
# the router writes the report only when congestion is left, and says so in its own words
set congestion_report $layout_dir/global_route_congestion.rpt
file delete $congestion_report
with_output_to_variable route_log { global_route -allow_congestion -congestion_report_file $congestion_report }
puts -nonewline $route_log

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# repair on the routed estimate, then the touched nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
file delete $congestion_report
with_output_to_variable route_log { global_route -end_incremental -congestion_report_file $congestion_report }
puts -nonewline $route_log

# antenna diodes on the global routes, with margin, so that detailed routing starts clean
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route

# detailed routing starts only from a global route without overflow
set congested 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set congested [regexp -all -line {^violation type:} [read $report]]
    close $report
}
if {[string match *GRT-0115* $route_log] && !$congested} {
    error "global route: the router reports congestion, but $congestion_report lists none"
}
if {$congested} {
    save_stage global_route_congested
    error "global route: $congested congested gcell regions, listed in $congestion_report"
}
puts "global route: no congested gcell"

save_stage global_route
