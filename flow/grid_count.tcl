# Counts of the supply grid, written after the grid is built: stacks on each
# rail, cuts on each level of those stacks, cuts on each supply stripe of
# each register file, and the M9 straps under each bump.

proc cut_count {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
        set boxes [$via getBoxes]
    } else {
        set boxes [$via getBoxes]
    }
    set cuts {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
        }
    }
    return $cuts
}

proc grid_count {report} {
    set block [ord::get_db_block]
    set out [open $report w]

    set ::grid_macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::grid_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # shapes by net and layer
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set rails {}
        set straps {}
        set vias {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [cut_count $sbox]]
                } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
                    lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                } elseif {[[$sbox getTechLayer] getName] eq "M9"} {
                    lappend straps [list [$sbox xMin] [$sbox xMax]]
                }
            }
        }

        # stacks on each rail, and the cuts of each level over all of
        # them; vias over a register file belong to its own stacks
        set level_cuts {}
        set rail_cuts {}
        set macro_vias {}
        foreach via $vias {
            lassign $via x0 y0 x1 y1 cuts
            set over_macro 0
            foreach box $::grid_macro_boxes {
                lassign $box mx0 my0 mx1 my1
                if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
                    set over_macro 1
                    break
                }
            }
            if {$over_macro} {
                lappend macro_vias $via
                continue
            }
            foreach {layer count} $cuts {
                dict incr level_cuts $layer $count
            }
            if {[dict exists $cuts V2]} {
                dict lappend rail_cuts [expr {($y0 + $y1) / 2}] $x0
            }
        }
        set fewest_stacks inf
        set most_stacks 0
        set stack_total 0
        foreach rail $rails {
            lassign $rail x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            set stacks 0
            if {[dict exists $rail_cuts $y]} {
                foreach x [dict get $rail_cuts $y] {
                    if {$x >= $x0 && $x <= $x1} {
                        incr stacks
                    }
                }
            }
            incr stack_total $stacks
            set fewest_stacks [expr {min($fewest_stacks, $stacks)}]
            set most_stacks [expr {max($most_stacks, $stacks)}]
        }
        set least {}
        foreach layer {V2 V3 V4 V5 V6 V7 V8} {
            set total [expr {[dict exists $level_cuts $layer] ? [dict get $level_cuts $layer] : 0}]
            lappend least $layer [format %.2f [expr {double($total) / max(1, $stack_total)}]]
        }
        puts $out [format "%s: %d rail pieces, %d stacks, from %s to %d on a piece, cuts a stack by level %s" \
            $net_name [llength $rails] $stack_total $fewest_stacks $most_stacks $least]
        set ::grid_fewest_stacks($net_name) $fewest_stacks
        puts $out [format "%s: %d M9 straps" $net_name [llength $straps]]
        set ::grid_macro_vias($net_name) $macro_vias
        set ::grid_straps($net_name) $straps
    }

    # cuts on each supply stripe of each register file, on V4 and V5
    set ::grid_least_stripe_cuts inf
    set fewest_where ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach net_name {VDD VSS} {
            foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
                foreach box [$mpin getGeometry] {
                    set rect [odb::Rect]
                    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $transform apply $rect
                    set cuts {V4 0 V5 0}
                    foreach via $::grid_macro_vias($net_name) {
                        lassign $via x0 y0 x1 y1 counts
                        if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                            foreach layer {V4 V5} {
                                if {[dict exists $counts $layer]} {
                                    dict incr cuts $layer [dict get $counts $layer]
                                }
                            }
                        }
                    }
                    set least [expr {min([dict get $cuts V4], [dict get $cuts V5])}]
                    if {$least < $::grid_least_stripe_cuts} {
                        set ::grid_least_stripe_cuts $least
                        set fewest_where "[$inst getName] $net_name at y [ord::dbu_to_microns [$rect yMin]], $cuts"
                    }
                }
            }
        }
    }
    puts $out "register files: least cuts on a supply stripe, V4 or V5, $::grid_least_stripe_cuts ($fewest_where)"

    # M9 straps of its own net wholly under each bump's pad
    set half [expr {$::bump_pad / 2}]
    set fewest_under inf
    foreach net_name {VDD VSS} {
        lassign $::vdd_bump_origin x0 y0
        if {$net_name eq "VSS"} {
            set x0 [expr {$x0 + [lindex $::vss_bump_offset 0]}]
        }
        for {set column 0} {$column < $::bump_columns} {incr column} {
            set x [expr {$x0 + $column * $::bump_pitch}]
            set under 0
            foreach strap $::grid_straps($net_name) {
                lassign $strap left right
                set left [ord::dbu_to_microns $left]
                set right [ord::dbu_to_microns $right]
                if {$left >= $x - $half - 1e-6 && $right <= $x + $half + 1e-6} {
                    incr under
                }
            }
            set fewest_under [expr {min($fewest_under, $under)}]
            puts $out [format "%s bump column at x %.2f: %d whole straps of its net under the pad" $net_name $x $under]
        }
    }
    set ::grid_least_straps_under_bump $fewest_under
    close $out
}
