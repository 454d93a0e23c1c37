# Damages a copy of the placed rxdsp for the floorplan check's own test:
# window 3's odd macro mirrored, the via arrays onto window 5's odd macro
# removed, codeword buffer 3 moved 14 um west off its landings, pcs_valid
# moved to the north edge and chain 4 cut after its first flop.
source flow/load.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match {u_echo.g_window?\[3?\].u_window.u_odd.u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

foreach inst [$block getInsts] {
    if {[string match {u_echo.g_window?\[5?\].u_window.u_odd.u_macro} [$inst getName]]} {
        set macro [$inst getBBox]
    }
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox xMin] < [$macro xMax] && [$sbox xMax] > [$macro xMin]
                && [$sbox yMin] < [$macro yMax] && [$sbox yMax] > [$macro yMin]} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[string match {u_decoder.g_buffer?\[3?\].u_buffer.u_macro} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - [ord::microns_to_dbu 14.0]}] $y
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm pcs_valid] getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    foreach shape [$pin getBoxes] {
        odb::dbBox_destroy $shape
    }
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $pin [[$block getTech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 48}] [expr {$x + 12}] [$die yMax]
}

# the port reaches the chain's first flop through its port buffer
set net [[$block findBTerm scan_in\[4\]] getNet]
set first ""
while {$first eq ""} {
    set next ""
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
            set first [$pin getInst]
        } elseif {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "" && $next eq ""} {
            foreach output [[$pin getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
        }
    }
    if {$first eq ""} {
        if {$next eq ""} {
            error "no scan flop found behind scan_in\[4\]"
        }
        set net $next
    }
}
foreach pin [[[$first findITerm QN] getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
        $pin disconnect
    }
}

write_db $build/fault/placed.odb
