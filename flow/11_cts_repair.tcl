source flow/load.tcl
source flow/post_tree.tcl
load_scenes
time_with_tree placement

repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect

time_with_tree placement
report_stage
save_stage
