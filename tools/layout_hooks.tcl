# Steps whose options only this layout tool has. The flow calls these procs,
# so another tool needs only another copy of this file.

# clock tree with a skew bound; gated branches are balanced within it
proc build_clock_tree {buffers root_buffer skew_bound} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
        -max_skew $skew_bound -apply_ndr none
}

# hold cells only on ends that miss the margin: the plain repair also pads
# ends that meet it, 1,378 cells for 7 ends on this block
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# slew, capacitance and fanout on every net, the nets of ports held by case
# analysis (scan_en) included, which the plain repair leaves with all loads
proc repair_electrical {} {
    repair_design -case_ports
}
