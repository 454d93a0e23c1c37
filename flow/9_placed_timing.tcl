source flow/load.tcl

# Clocks stay ideal until the tree is built.
set report $build/reports/placed_timing.txt
estimate_parasitics -placement

report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
