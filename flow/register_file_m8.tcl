# M8 over each register file, between its M4 supply stripes
# Sourced by the grid stage after the grid generator has run. The generator
# stops a stack at any M8 of its own grid, so with M8 in a register file's
# grid the stacks onto the stripes no longer reach them. These straps are
# drawn here instead: one between each pair of neighbouring stripes, of the
# lower stripe's net, over the file and up to half its halo each side, each
# joined by a V8 array to every M9 strap of its net that crosses it. The
# rail M8 beside a file can come closer than its halo, so each strap stops
# 0.1 um short of any M8 already there.

set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set strap_height [ord::microns_to_dbu $register_file_m8_width]
set cut [ord::microns_to_dbu 0.04]
set cut_pitch [ord::microns_to_dbu 0.114]
set reach [ord::microns_to_dbu [expr {$macro_halo / 2}]]

# M8 already drawn, over the rails
set rail_m8 {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
                lappend rail_m8 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
set clearance [ord::microns_to_dbu 0.1]

# M9 straps of each net
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend straps($net_name) [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

# a V8 array for each strap crossing, as wide as the crossing, one via
# definition for each width
set half_height [expr {$strap_height / 2}]
set rows [expr {($strap_height - $cut) / $cut_pitch + 1}]
set least_overlap [expr {$cut + 2 * [ord::microns_to_dbu 0.02]}]
proc v8_array {width} {
    global block m8 m9 v8 cut cut_pitch rows half_height v8_vias
    if {[info exists v8_vias($width)]} {
        return $v8_vias($width)
    }
    set via [odb::dbVia_create $block register_file_v8_$width]
    set half_width [expr {$width / 2}]
    odb::dbBox_create $via $m8 [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
    odb::dbBox_create $via $m9 [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
    set columns [expr {($width - 2 * [ord::microns_to_dbu 0.02] - $cut) / $cut_pitch + 1}]
    set x_start [expr {-(($columns - 1) * $cut_pitch + $cut) / 2}]
    set y_start [expr {-(($rows - 1) * $cut_pitch + $cut) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_start + $column * $cut_pitch}]
            set y [expr {$y_start + $row * $cut_pitch}]
            odb::dbBox_create $via $v8 $x $y [expr {$x + $cut}] [expr {$y + $cut}]
        }
    }
    set v8_vias($width) $via
    return $via
}

# Two files side by side closer than twice the reach would draw two straps
# that meet over the gap, or leave a sliver under the M8 spacing, and two
# V8 arrays under the M9 strap there that break the cut spacing. Straps of
# one net on one centre line less than a micron apart are drawn as one.
set merge_gap [ord::microns_to_dbu 1.0]
set pieces {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    set stripes {}
    foreach net_name {VDD VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend stripes [list [$rect yMin] [$rect yMax] $net_name]
            }
        }
    }
    set stripes [lsort -integer -index 0 $stripes]
    set outline [$inst getBBox]
    foreach lower [lrange $stripes 0 end-1] upper [lrange $stripes 1 end] {
        set net_name [lindex $lower 2]
        set centre [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
        set left [expr {[$outline xMin] - $reach}]
        set right [expr {[$outline xMax] + $reach}]
        foreach box $rail_m8 {
            lassign $box x0 y0 x1 y1
            if {$y0 >= $centre + $half_height + $clearance || $y1 <= $centre - $half_height - $clearance} {
                continue
            }
            if {$x1 <= [$outline xMin] && $x1 + $clearance > $left} {
                set left [expr {$x1 + $clearance}]
            }
            if {$x0 >= [$outline xMax] && $x0 - $clearance < $right} {
                set right [expr {$x0 - $clearance}]
            }
        }
        lappend pieces [list $net_name $centre $left $right]
    }
}

set merged {}
foreach piece [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pieces]]] {
    lassign $piece net_name centre left right
    set last [lindex $merged end]
    if {[llength $last] && [lindex $last 0] eq $net_name && [lindex $last 1] == $centre
        && [lindex $last 3] + $merge_gap >= $left} {
        lset merged end 3 [expr {max([lindex $last 3], $right)}]
    } else {
        lappend merged $piece
    }
}

set drawn 0
set joined 0
foreach piece $merged {
    lassign $piece net_name centre left right
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $m8 $left [expr {$centre - $half_height}] $right [expr {$centre + $half_height}] STRIPE
    incr drawn
    foreach strap $straps($net_name) {
        lassign $strap strap_left strap_right
        set overlap_left [expr {max($strap_left, $left)}]
        set overlap_right [expr {min($strap_right, $right)}]
        set width [expr {$overlap_right - $overlap_left}]
        if {$width >= $least_overlap} {
            odb::dbSBox_create $swire [v8_array $width] [expr {($overlap_left + $overlap_right) / 2}] $centre STRIPE
            incr joined
        }
    }
}
puts "register files: $drawn M8 straps between supply stripes, $joined V8 arrays to M9"
