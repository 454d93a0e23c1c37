# rxdsp constraints shared by the functional and shift modes, sourced after
# the mode's clocks and case analysis; times in ps, capacitance in fF

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macro arcs
# The register files have a typical view only. The kit's BUFx4_ASAP7_75t_R at
# the middle of its tables (40 ps slew, 23 fF) takes 58.3 ps at TT, 82.1 ps at
# SS and 43.8 ps at FF, so the macro arcs take 82.1 / 58.3 = 1.41 at the slow
# corner and 43.8 / 58.3 = 0.75 at the fast one, times the 5% variation. The
# other side stays at 10%, the least that a typical view may carry.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
switch -- $corner_role {
    slow {
        set macro_early 0.90
        set macro_late 1.48
    }
    fast {
        set macro_early 0.71
        set macro_late 1.10
    }
    default {
        set macro_early 0.90
        set macro_late 1.10
    }
}
set register_files [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early $macro_early -cell_delay $register_files
set_timing_derate -late $macro_late -cell_delay $register_files

# drivers and loads
# Every port is driven by a BUFx4_ASAP7_75t_L of the neighbouring block, and
# each output drives 4 fF (a BUFx4 input and about 20 um of wire).
# A views session sets views_without_drivers and skips the drivers, since the
# timing model would count the clock port's driver into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load -pin_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set cfg_outside [at_mean_arrival cfg_clk]

# adc, west
set_input_delay {*}$dsp_outside -max 250 [get_ports {adc_data* adc_valid}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {adc_data* adc_valid}]

# scan ports, against the clock of each chain
# Chains 0 to 14 shift on clk_dsp and chain 15 on cfg_clk. Each mode sets
# scan_in_delay and scan_out_delay before it sources this file.
set dsp_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend dsp_chains $chain
}
set dsp_scan_in [get_ports [lmap chain $dsp_chains {string cat scan_in\[ $chain \]}]]
set dsp_scan_out [get_ports [lmap chain $dsp_chains {string cat scan_out\[ $chain \]}]]

set_input_delay {*}$dsp_outside -max $scan_in_delay $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_in
set_input_delay {*}$cfg_outside -max $scan_in_delay [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]

set_output_delay {*}$dsp_outside -max $scan_out_delay $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out
set_output_delay {*}$cfg_outside -max $scan_out_delay [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# transmit symbols, north
set_input_delay {*}$dsp_outside -max 320 [get_ports tx_sym*]
set_input_delay {*}$dsp_outside -min 0 [get_ports tx_sym*]

# pcs, east
set_output_delay {*}$dsp_outside -max 280 [get_ports pcs_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports pcs_*]

# register port, south
set_input_delay {*}$cfg_outside -max 4500 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 4500 [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_rdata* cfg_ack}]
