# rxdsp functional mode; times in ps, capacitance in fF

# clocks
create_clock -name clk_dsp -period 711 [get_ports clk_dsp]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# test controls are tied off in functional operation
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in functional operation, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

# The scan ports are tied off or left unread in functional operation, and a
# small budget keeps them timed.
set scan_in_delay 100
set scan_out_delay 100

source [file join [file dirname [info script]] rxdsp_common.sdc]

# clock crossings
# bridge words are held stable by the request and read behind two-flop synchronizers, so only the wire delay counts
set_max_delay 711 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks cfg_clk]
# requests, held words and the clk_dsp reset release enter clk_dsp through synchronizers, so only the wire delay counts
set_max_delay 711 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_dsp]
# a synchronizer first stage needs no hold check against the other clock
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks cfg_clk]
# a synchronizer first stage needs no hold check against the other clock
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_dsp]

# resets
# rst_dsp_n and rst_cfg_n are asynchronous and act only through their synchronizers with scan_mode low, so only their wire is bounded
set_max_delay 711 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_cfg_n}]
# a synchronizer first stage needs no hold check against an asynchronous reset pin
set_false_path -hold -from [get_ports {rst_dsp_n rst_cfg_n}]
