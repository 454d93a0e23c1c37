# M8 over each register file, between its M4 supply stripes
# Sourced by the grid stage after the grid generator has run. The generator
# stops a stack at any M8 of its own grid, so with M8 in a register file's
# grid the stacks onto the stripes no longer reach them. These straps are
# drawn here instead: one between each pair of neighbouring stripes, of the
# lower stripe's net, over the file and its halo less the M8 spacing, each
# joined by a V8 array to every M9 strap of its net that crosses it whole.

set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set strap_height [ord::microns_to_dbu $register_file_m8_width]
set end_gap [ord::microns_to_dbu 0.1]
set cut [ord::microns_to_dbu 0.04]
set cut_pitch [ord::microns_to_dbu 0.114]
set halo [ord::microns_to_dbu $macro_halo]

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

# one V8 array for each strap crossing, the full strap width by the M8 height
set strap_width [ord::microns_to_dbu $m9_strap_width]
set via_name register_file_v8
set via [odb::dbVia_create $block $via_name]
set half_width [expr {$strap_width / 2}]
set half_height [expr {$strap_height / 2}]
odb::dbBox_create $via $m8 [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
odb::dbBox_create $via $m9 [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
set columns [expr {($strap_width - $cut) / $cut_pitch + 1}]
set rows [expr {($strap_height - $cut) / $cut_pitch + 1}]
set x_start [expr {-(($columns - 1) * $cut_pitch + $cut) / 2}]
set y_start [expr {-(($rows - 1) * $cut_pitch + $cut) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $cut_pitch}]
        set y [expr {$y_start + $row * $cut_pitch}]
        odb::dbBox_create $via $v8 $x $y [expr {$x + $cut}] [expr {$y + $cut}]
    }
}

set drawn 0
set joined 0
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
    set left [expr {[$outline xMin] - $halo + $end_gap}]
    set right [expr {[$outline xMax] + $halo - $end_gap}]
    foreach lower [lrange $stripes 0 end-1] upper [lrange $stripes 1 end] {
        set net_name [lindex $lower 2]
        set centre [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        odb::dbSBox_create $swire $m8 $left [expr {$centre - $half_height}] $right [expr {$centre + $half_height}] STRIPE
        incr drawn
        foreach strap $straps($net_name) {
            lassign $strap strap_left strap_right
            if {$strap_left >= $left && $strap_right <= $right} {
                odb::dbSBox_create $swire $via [expr {($strap_left + $strap_right) / 2}] $centre STRIPE
                incr joined
            }
        }
    }
}
puts "register files: $drawn M8 straps between supply stripes, $joined V8 arrays to M9"
