source flow/common.tcl
source flow/corners.tcl

open_corner_stage global_route
set_thread_count $route_threads

# a run that does not converge is stopped by the time limit, with its violations left for the report
detailed_route -output_drc $layout_dir/detail_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "detailed route: [router_violations $layout_dir/detail_route_drc.rpt] violations"

save_stage detail_route
