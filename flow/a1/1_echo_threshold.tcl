source flow/load.tcl
source flow/a1/settings.tcl
source flow/a1/eco.tcl

# ECHO_CTRL.ERR_THRESHOLD: four flops that reset to ones and load bus data
# bits 11:8 with the ECHO_CTRL write, read back through the kept gates,
# and a compare that clears the update enable when the upper nibble of the
# error magnitude exceeds them
global_route -start_incremental
begin_change echo_threshold

set select [net_of [cell u_echo.g_threshold\[0\].u_eco_threshold.u_and] A]
foreach b {1 2 3} {
    if {[net_of [cell u_echo.g_threshold\[$b\].u_eco_threshold.u_and] A] ne $select} {
        error "the read-back gates of ECHO_CTRL do not share one select"
    }
}
set reset [net_of [cell u_reset.u_dsp_select.u_reset_select_or] Y]
set update_gate [cell u_dfe.u_update_gate.u_and]

# write strobe
# A0 forms it for ADAPT_EN and STEP_EXP as the AND of the read-back select
# and the registered bus write. The select arrives late, so the threshold
# flops and their next-state logic sit at that AND: with a strobe of their
# own at the select and the flops elsewhere, D missed setup by 105 ps.
set write [existing_and $select [register_output u_echo.bus_write] 1]
if {$write eq ""} {
    error "no AND2 of the ECHO_CTRL select and the bus write, the write strobe of ADAPT_EN, in the database"
}
set strobe [centre [list [[$write getFirstOutput] getInst]]]
set write_n [copy_of $write 1 $strobe]

# threshold flops
# The flop holds the threshold bit, so its QN carries the complement. An
# inverter gives the threshold to the read-back gate and to D, which is
# reset | (write ? data : state), NAND(reset_n, AOI22).
foreach b {0 1 2 3} {
    set bit [expr {$b + 8}]
    set flop [flop $strobe u_echo.err_threshold\[$b\]]
    set place [centre [list $flop]]
    set threshold_n($b) [net_of $flop QN]
    set threshold [gate INVx1 $place [list A $threshold_n($b)] a1_err_threshold_$b]
    drive [pin [cell u_echo.g_threshold\[$b\].u_eco_threshold.u_and] B] $threshold

    set data [copy_of [register_output u_echo.bus_data\[$bit\]] 1 $place]
    set reset_n [copy_of $reset 1 $place]
    set next_n [gate AOI22x1 $place [list A1 $write A2 $data B1 $write_n B2 $threshold] a1_err_threshold_next_n_$b]
    load_flop $flop [gate NAND2x1 $place [list A $reset_n B $next_n] a1_err_threshold_next_$b]
}

# error magnitude
# The registers lie far from the update gate, and each of the upper four
# bits gets an inverter beside its register to drive the long wire: loaded
# with it, the registers slowed the error monitor's sums by 26 ps.
foreach b {0 1 2 3} {
    set name u_dfe.error_magnitude\[[expr {$b + 4}]\]
    set magnitude($b) [gate INVx1 [centre [list [register $name]]] [list A [register_output $name]] \
        a1_error_magnitude_[expr {$b + 4}]]
}

# compare
# The update is skipped when magnitude[7:4] > threshold, the carry out of
# magnitude + ~threshold, gt(i+1) = maj(magnitude(i), ~threshold(i),
# gt(i)). It sits at the update gate, and is a two-level lookahead, so
# that the late magnitude bits pass three gates: the four-gate ripple kept
# -0.4 ps at SS. AO22 gives each majority, AND (equal pairs) and OR (paired
# inputs); the last gate, an AOI22, gives not (gt(4)).
set compare [centre [list $update_gate]]
proc compare_gate {type pins name} {
    gate $type $::compare $pins a1_threshold_$name
}
set m0 $magnitude(0); set t0 $threshold_n(0)
set m1 $magnitude(1); set t1 $threshold_n(1)
set m2 $magnitude(2); set t2 $threshold_n(2)
set m3 $magnitude(3); set t3 $threshold_n(3)
set above_0 [compare_gate AO22x1 [list A1 $m0 A2 $t0 B1 $m0 B2 $t0] above_0]
set either_1 [compare_gate AO22x1 [list A1 $m1 A2 $m1 B1 $t1 B2 $t1] either_1]
set above_1 [compare_gate AO22x1 [list A1 $m1 A2 $t1 B1 $either_1 B2 $above_0] above_1]
set either_2 [compare_gate AO22x1 [list A1 $m2 A2 $m2 B1 $t2 B2 $t2] either_2]
set both_2 [compare_gate AO22x1 [list A1 $m2 A2 $t2 B1 $m2 B2 $t2] both_2]
set either_3 [compare_gate AO22x1 [list A1 $m3 A2 $m3 B1 $t3 B2 $t3] either_3]
set upper [compare_gate AO22x1 [list A1 $m3 A2 $t3 B1 $either_3 B2 $both_2] upper]
set carry_upper [compare_gate AO22x1 [list A1 $either_3 A2 $either_2 B1 $either_3 B2 $either_2] carry_upper]
drive [pin $update_gate B] [compare_gate AOI22x1 [list A1 $carry_upper A2 $above_1 B1 $upper B2 $upper] within]

end_change $gate_limit
route_change
save_stage
