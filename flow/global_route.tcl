source flow/common.tcl

open_stage detail_place
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
file mkdir $build/global_route
global_route -congestion_report_file $build/global_route/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_stage_timing global_route
save_stage global_route
