# rxdsp scan shift mode; times in ps, capacitance in fF

# clocks
# Both shift clocks come from the tester at 100 MHz from one source and in
# phase, so paths between them are timed as synchronous here, with no
# crossing bound: scan_en, which fans out to both domains, is timed against
# each clock over the full shift period.
create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# test controls
# scan_en stays free here, so the shift paths, the capture paths and the step
# between them are all timed against its 3 ns budget below
# scan_mode connects the reset pins straight to the resets in test
set_case_analysis 1 [get_ports scan_mode]
# the tester holds rst_dsp_n released during shift, since a reset would clear chains 0 to 14
set_case_analysis 1 [get_ports rst_dsp_n]
# the tester holds rst_cfg_n released during shift, since a reset would clear chain 15
set_case_analysis 1 [get_ports rst_cfg_n]

# scan ports, 3 ns in and out
set scan_in_delay 3000
set scan_out_delay 3000

source [file join [file dirname [info script]] rxdsp_common.sdc]

# scan_en holds its 3 ns budget for the step into and out of shift on both clocks
set_input_delay {*}$dsp_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$dsp_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
