source flow/load.tcl
source flow/post_tree.tcl
load_scenes

detailed_route -output_drc $build/reports/13_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/13_antennas.rpt

time_with_tree extracted
report_stage
save_stage
