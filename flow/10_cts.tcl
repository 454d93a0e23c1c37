source flow/load.tcl
source flow/post_tree.tcl

# trunk rule
# The kit allows M6 and M7 only at 32 nm and from 160 nm up (their width
# tables), so a double-width rule is written as a taper at the least width
# and loses its spacing too. The trunk keeps the least width at double spacing.
create_ndr -name clock_trunk -spacing [list [string map {- :} $trunk_layers] *2]

# The register files' clock pins stay connected: the builder gives each its
# own leaf buffer under the same branch buffers as the flops, at the flops'
# depth. The builder sets no rules of its own, so that the trunk rule below
# covers exactly the nets above the leaves.
build_clock_tree $clock_buffers $clock_root_buffer $tree_max_skew
report_cts -out_file $build/reports/10_cts_tree.txt

# trunk nets: clock nets that drive tree buffers alone
set block [ord::get_db_block]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set loads [lmap pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        string match clkbuf* [[$pin getInst] getName]
    }]
    if {[llength $loads] && 0 ni $loads} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock_trunk rule on $trunks nets"

detailed_placement
check_placement
global_connect

time_with_tree placement
report_stage
save_stage
