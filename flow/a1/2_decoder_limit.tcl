source flow/load.tcl
source flow/a1/settings.tcl
source flow/a1/eco.tcl

# DEC_CTRL.LIMIT15: one flop that resets to zero and loads write data bit 4
# with the DEC_CTRL write, read back through the kept gate, and the
# correctable gate's input driven with not (LIMIT15 and degree[4])
global_route -start_incremental
begin_change decoder_limit

set write [$block findNet u_decoder.dec_ctrl_write]
if {$write eq "NULL"} {
    error "no net u_decoder.dec_ctrl_write in the database"
}
set readback [cell u_decoder.u_limit_readback.u_and]
set correctable [cell u_decoder.u_readout.u_correctable_gate.u_and]
set reset [net_of [cell u_reset.u_dsp_select.u_reset_select_or] Y]

# limit flop
# The flop holds LIMIT15 and QN its complement. It sits at the correctable
# gate, whose path to the read-out registers has the least to spare (at the
# read-back gate the read-out missed setup by 24 ps at SS). One inverter
# gives the gate there LIMIT15. Another, halfway to the read-back gate,
# drives the read-back gate and the next-state logic, because from the gate
# that wire broke the slew limit.
set place [centre [list $correctable]]
set flop [flop $place u_decoder.limit15]
set state_n [net_of $flop QN]
set limit [gate INVx1 $place [list A $state_n] a1_limit15]
set halfway [centre [list $correctable $readback]]
set read [gate INVx1 $halfway [list A $state_n] a1_limit15_read]
drive [pin $readback B] $read

# next state
# It sits at the DEC_CTRL write strobe, and only D crosses to the flop:
# D is not reset and (write ? data : state), with an AO22 of equal pairs
# for the AND.
set strobe [centre [list [[$write getFirstOutput] getInst]]]
set write_n [gate INVx1 $strobe [list A $write] a1_limit_write_n]
set reset_n [copy_of $reset 1 $strobe]
set data [copy_of [register_output u_bridge_dsp.reg_wdata\[4\]] 1 $strobe]
set next [gate AO22x1 $strobe [list A1 $write A2 $data B1 $write_n B2 $read] a1_limit15_hold]
load_flop $flop [gate AO22x1 $strobe [list A1 $reset_n A2 $next B1 $reset_n B2 $next] a1_limit15_next]

# correctable gate
# degree[4] comes through an inverter beside its register, and the gate's
# input is NAND(LIMIT15, degree[4]).
set degree_register u_decoder.u_readout.degree\[4\]
set degree [gate INVx1 [centre [list [register $degree_register]]] [list A [register_output $degree_register]] \
    a1_locator_degree_4]
drive [pin $correctable B] [gate NAND2x1 $place [list A $limit B $degree] a1_within_limit]

end_change $gate_limit
route_change
save_stage
