source flow/load.tcl

# Spare clusters on a square grid at the spare pitch leave every core point
# within the pitch of each spare kind. Each cluster repeats its set of
# gates and clk_dsp scan flops until the spares reach their share of the
# cell area. Gate inputs are tied low, one tie cell to a set so that repair
# sees no tie with too many pins, and the gates are kept; the flops stay
# free, because a kept flop stops the clock tree builder.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tie [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
set flop [$db findMaster ${spare_flop}_ASAP7_75t_$spare_vt]
set gates [lmap gate $spare_gates {$db findMaster ${gate}_ASAP7_75t_$spare_vt}]

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set set_area [area $flop]
foreach gate $gates {
    set set_area [expr {$set_area + [area $gate]}]
}

set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set copies [expr {int(ceil($spare_share * $cell_area / ($columns * $rows * $set_area)))}]
puts [format "spares: %d x %d clusters, %d sets each, %.1f um2 against %.1f um2 of cells" \
    $columns $rows $copies [expr {$columns * $rows * $copies * $set_area}] $cell_area]

# Spare flops join the chain of the nearest clk_dsp scan flop, right after it.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && [[$inst findITerm SI] getNet] ne "NULL"
        && [get_name [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] clocks]] eq "clk_dsp"} {
        set box [$inst getBBox]
        lappend chain_flops [list [$box xMin] [$box yMin] $inst]
    }
}

proc nearest_flop {x y} {
    set best ""
    set distance inf
    foreach entry $::chain_flops {
        lassign $entry fx fy inst
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    return $best
}

proc splice_after {before spare} {
    set link [[$before findITerm QN] getNet]
    set after [odb::dbNet_create $::block [$spare getName]_q]
    foreach pin [$link getITerms] {
        if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
            $pin disconnect
            $pin connect $after
        }
    }
    # the chain end drives the scan_out buffer
    foreach pin [$link getITerms] {
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"
            && [[[$inst findITerm Y] getNet] getBTermCount] > 0} {
            $pin disconnect
            $pin connect $after
        }
    }
    [$spare findITerm SI] connect $link
    [$spare findITerm QN] connect $after
}

set clock [[$block findBTerm clk_dsp] getNet]
set scan_enable [[$block findBTerm $scan_en_port] getNet]
set count 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $pitch)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $pitch)}]
        set x [expr {min($x, [$core xMax] - $pitch / 4)}]
        set y [expr {min($y, [$core yMax] - $pitch / 4)}]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set tie_inst [odb::dbInst_create $block $tie spare_${count}_tie]
            set low [odb::dbNet_create $block spare_${count}_low]
            [$tie_inst findITerm L] connect $low
            $tie_inst setLocation $x $y
            $tie_inst setPlacementStatus PLACED
            foreach gate $gates {
                set inst [odb::dbInst_create $block $gate spare_${count}_[$gate getName]]
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} {
                        $pin connect $low
                    }
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
                incr count
            }
            set inst [odb::dbInst_create $block $flop spare_${count}_[$flop getName]]
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SE] connect $scan_enable
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            splice_after [nearest_flop $x $y] $inst
            $tie_inst setDoNotTouch 1
            $low setDoNotTouch 1
            incr count
        }
    }
}
puts "placed $count spare cells"

global_connect
save_stage
