source flow/load.tcl
source flow/post_tree.tcl
load_scenes

time_with_tree extracted
global_route -start_incremental

# slew on the extracted wires
# A write bus bit drives six register-file pins (30 fF) in a landing column,
# and a driver sized on placement estimates ended 6 ps over the 320 ps slew
# limit once the wire was extracted, so the drivers are repaired once more.
repair_electrical

# hold on the extracted wires
# The routed clock wires move the registers at the ADC port against the
# mean arrival that the port budgets count from, and take a few ps of hold
# there, so the ends under the margin get hold cells once more.
repair_missed_hold $hold_margin

detailed_placement
check_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/14_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/14_antennas.rpt

time_with_tree extracted
report_stage
save_stage
