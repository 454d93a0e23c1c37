source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# M9 strap positions
# VDD straps are centred on the VDD bump columns, VSS straps half a pitch
# east. The first strap in the core is the first whose edge clears it.
set half_pitch [expr {$m9_strap_pitch / 2}]
set first_centre [expr {[lindex $vdd_bump_origin 0] \
    - floor(([lindex $vdd_bump_origin 0] - $core_left - $m9_strap_width / 2) / $half_pitch) * $half_pitch}]
set first_is_vdd [expr {int(round(([lindex $vdd_bump_origin 0] - $first_centre) / $half_pitch)) % 2 == 0}]
# the offset places the strap centre
set m9_offset [expr {$first_centre - $core_left}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
    -offset $m9_offset -starts_with [expr {$first_is_vdd ? "POWER" : "GROUND"}]
add_pdn_connect -grid core -layers {M1 M2}
# The kit's M5 to M6 via rule fits one cut into a stack's pads, so V5 has
# one cut a stack and the other levels three.
add_pdn_connect -grid core -layers {M2 M9} -max_columns $rail_stack_columns -cut_pitch 0.114

# register files
# stacks onto every M4 supply stripe under an M9 strap of its net
foreach {grid master} [list window_files $window_master buffer_files $buffer_master] {
    define_pdn_grid -name $grid -macro -cells $master -halo 0
    add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch 0.114
}

pdngen

# V5 arrays onto the register files
# The grid generator gives V5 one cut a stack, which would carry a window
# file's whole current through eleven cuts. Each register-file stack gets a
# single-cut V5 under every cut of its V6 array instead, from the same via.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
# cuts keep the via rule's pitch to every other V5 cut
set v5_pitch [ord::microns_to_dbu 0.114]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set v5_via ""
    set v5_at {}
    set v6_arrays {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            if {![over_macro $x $y]} {
                continue
            }
            set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
            if {"V5" in $layers} {
                set v5_via $via
                dict lappend v5_at $y $x
            } elseif {"V6" in $layers} {
                lappend v6_arrays [list $x $y $via $swire]
            }
        }
    }
    set added 0
    foreach array $v6_arrays {
        lassign $array x y via swire
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] ne "V6"} {
                continue
            }
            set cut_x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set clear 1
            if {[dict exists $v5_at $y]} {
                foreach other [dict get $v5_at $y] {
                    if {abs($other - $cut_x) < $v5_pitch} {
                        set clear 0
                    }
                }
            }
            if {$clear} {
                odb::dbSBox_create $swire $v5_via $cut_x $y STRIPE
                dict lappend v5_at $y $cut_x
                incr added
            }
        }
    }
    puts "$net_name: $added V5 cuts added onto register file stacks"
}

# M7 pads of the register-file stacks
# A stack as wide as a strap gives V6 and V7 arrays of 13 or 14 cuts, whose
# M7 pad is 1.5 um across. Each via whose M7 is wider than M7 may be is
# replaced by a copy whose M7 is cut into pieces of at most five cuts, split
# between two cuts, where the 0.082 um cut spacing leaves more than M7's
# 0.072 um wide-metal spacing.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pieces {}
foreach net_name {VDD VSS} {
    set replaced 0
    foreach swire [[$block findNet $net_name] getSWires] {
        set wide {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
                continue
            }
            set cuts {}
            set m7_box ""
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in {V6 V7}} {
                    lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq "M7"} {
                    set m7_box $box
                }
            }
            if {$m7_box ne "" && [ord::dbu_to_microns [$m7_box getDX]] > $m7_pad_width} {
                lappend wide [list $sbox $via [lsort -integer -index 0 $cuts] $m7_box]
            }
        }
        foreach entry $wide {
            lassign $entry sbox via cuts m7_box
            set name [$via getName]_m7
            if {![dict exists $m7_pieces $name]} {
                set copy [odb::dbVia_create $block $name]
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M7"} {
                        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
                # pieces of even size, so that none is a lone cut under M7's least area
                set pieces [expr {([llength $cuts] + $m7_pad_cuts - 1) / $m7_pad_cuts}]
                set first 0
                for {set piece 0} {$piece < $pieces} {incr piece} {
                    set size [expr {([llength $cuts] - $first) / ($pieces - $piece)}]
                    set group [lrange $cuts $first [expr {$first + $size - 1}]]
                    set left [lindex $group 0 0]
                    set right [lindex $group end 2]
                    odb::dbBox_create $copy $m7 $left [$m7_box yMin] $right [$m7_box yMax]
                    incr first $size
                }
                dict set m7_pieces $name $copy
            }
            lassign [$sbox getViaXY] x y
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [dict get $m7_pieces $name] $x $y STRIPE
            incr replaced
        }
    }
    puts "$net_name: $replaced V6 and V7 arrays with their M7 cut into pieces"
}

# core M8
# An M8 strap over every rail, of the rail's net, is passed by each stack
# from that rail, whose V8 cuts tie it to the M9 strap above. The straps
# follow the rail pieces, so they stop at the halo of every register file.
set m8 [[ord::get_db_tech] findLayer M8]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2"} {
                lappend rails [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set half [expr {[ord::microns_to_dbu $m8_strap_width] / 2}]
    foreach rail $rails {
        lassign $rail left right y
        odb::dbSBox_create $swire $m8 $left [expr {$y - $half}] $right [expr {$y + $half}] STRIPE
    }
    puts "$net_name: [llength $rails] M8 straps over its rails"
}

source flow/register_file_m8.tcl

source flow/grid_count.tcl
grid_count $build/reports/grid_count.txt

check_power_grid -net VDD
check_power_grid -net VSS
save_stage
