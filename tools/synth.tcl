set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries: the first Vt gives the flops and the clock buffers, the macros come last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# A flop keeps the RTL's value and name, and equal or constant registers stay.
# The sign-off RTL comparison pairs registers by name and cannot follow merged ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top rxdsp -parameter DENSE_TAPS=$::env(DENSE_TAPS) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# the clock gates and the metal-respin gates that the RTL places stay as written
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_and]
set_dont_touch [get_cells -hierarchical *u_reset_select_*]

synthesize -stages $out/stages

write_netlist $out/rxdsp.v

# reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 10 > $out/reports/timing.txt
report_estimate > $out/reports/estimate.txt
set flops [get_cells -filter "ref_name =~ DFF*"]
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out/reports/summary.txt w]
puts $summary "cells [llength [get_cells *]]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "flops [llength $flops]"
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $summary
