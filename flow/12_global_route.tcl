source flow/load.tcl
source flow/post_tree.tcl
load_scenes

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build/reports/12_congestion.rpt -verbose

# repair on the global routes
# The global routes take a few ps of hold from ends that the placement
# passed, and only those ends get hold cells here.
time_with_tree global_route
global_route -start_incremental
repair_timing -setup
repair_missed_hold $hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental

time_with_tree global_route
report_stage

# detailed routing starts only from routes that meet setup within a few ps
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$route_setup_allowance} {
    error [format "setup misses by %.1f ps on the global routes" [expr {-$setup_slack}]]
}
save_stage
