source flow/load.tcl

# Chains 0 to 14 take the clk_dsp flops and chain 15 the cfg_clk flops, so
# no chain crosses a clock domain. SDFH has only QN, so every chain inverts
# at each stage: a pattern shifted in comes out inverted at odd lengths.
set block [ord::get_db_block]
set dsp_chains [expr {$scan_chains - 1}]

proc bare {name} {
    string map {\\ {}} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set dsp_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] clocks]
    set clock_names [lsort -unique [lmap clock $clocks {get_name $clock}]]
    lassign [centre $inst] x y
    switch -- $clock_names {
        clk_dsp {lappend dsp_flops [list $x $y $inst]}
        cfg_clk {lappend cfg_flops [list $x $y $inst]}
        default {error "[$inst getName] is clocked by {$clock_names}"}
    }
}
puts "scan flops: [llength $dsp_flops] on clk_dsp, [llength $cfg_flops] on cfg_clk"

# Each clk_dsp chain takes a vertical strip of equal count, up its west half
# and down its east half, so both ends lie near the south edge. Strips go
# to the chains in the order of their scan_in pins along that edge.
proc strip_order {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
}

set pins {}
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
    set box [[[$block findBTerm scan_in\[$chain\]] getBPins] getBBox]
    lappend pins [list [$box xMin] $chain]
}
set chain_by_strip [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]

set dsp_flops [lsort -integer -index 0 $dsp_flops]
set total [llength $dsp_flops]
set chains {}
for {set strip 0} {$strip < $dsp_chains} {incr strip} {
    set first [expr {$strip * $total / $dsp_chains}]
    set last [expr {($strip + 1) * $total / $dsp_chains - 1}]
    dict set chains [lindex $chain_by_strip $strip] [strip_order [lrange $dsp_flops $first $last]]
}
dict set chains $cfg_chain [strip_order $cfg_flops]

# A chain must not end on a synchronizer's first stage, whose output would
# then leave the block through scan_out.
proc safe_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage [bare [[lindex $order $index 2] getName]]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    set last [lindex $order $index]
    concat [lreplace $order $index $index] [list $last]
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [bare [$inst getName]]_scan_q]
        $pin connect $net
    }
    return $net
}

# stitch
set lengths {}
dict for {chain order} $chains {
    set order [safe_end $order]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach entry $order {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The synthesized netlist drives scan_out through a buffer from a tie
    # cell. The buffer stays as the port driver and takes the chain end.
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1} {
            set tie [[$tie_net getFirstOutput] getInst]
            odb::dbNet_destroy $tie_net
            odb::dbInst_destroy $tie
        }
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        [$block findBTerm scan_out\[$chain\]] connect $previous
    }
    lappend lengths "$chain:[llength $order]"
}
puts "chains stitched (chain:length): $lengths"

save_stage
