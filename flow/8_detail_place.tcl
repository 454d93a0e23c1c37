source flow/load.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# port buffers
# Every port that switches gets its own buffer. scan_en and scan_mode are
# held by case analysis in function mode, which the port buffering passes
# over, so they get theirs by name.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_electrical

# Setup repair with ideal clocks, so that the tree is built on a placement
# that meets the clock. The synthesized netlist left 6 endpoints more than
# 5% of the period short here, behind the smallest scan flops driving long
# wires (R5: -56.1 ps); the repair after the tree used to take that up.
repair_timing -setup

detailed_placement
check_placement
global_connect
save_stage
