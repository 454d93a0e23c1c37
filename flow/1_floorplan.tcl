source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Scan swaps every DFFHQN for the SDFH of the same size and Vt after this
# stage, so the start area counts each flop at its scan twin's size.
proc start_area {master} {
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size vt]} {
        set master [$::db findMaster SDFHx${size}_$vt]
    }
    master_area $master
}

# areas at the start
set cell_area 0.0
set macro_area 0.0
set decoder_area 0.0
set windows {}
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        if {[$master getName] eq $window_master && [regexp $window_pattern $name -> window side]} {
            lappend windows [list $window $side $inst]
        } elseif {[$master getName] eq $buffer_master && [regexp $buffer_pattern $name -> buffer]} {
            lappend buffers [list $buffer $inst]
        } else {
            error "macro $name ([$master getName]) has no place in the floorplan"
        }
        continue
    }
    set area [start_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $decoder_pattern $name]} {
        set decoder_area [expr {$decoder_area + $area}]
    }
}
if {[llength $windows] != 2 * $window_count || [llength $buffers] != 4} {
    error "found [llength $windows] window macros and [llength $buffers] codeword macros"
}
set windows [lsort -integer -index 0 $windows]
set buffers [lsort -integer -index 0 $buffers]

# macro sizes
set window_width [microns [[$db findMaster $window_master] getWidth]]
set window_height [microns [[$db findMaster $window_master] getHeight]]
set buffer_width [microns [[$db findMaster $buffer_master] getWidth]]
set buffer_height [microns [[$db findMaster $buffer_master] getHeight]]

# core size
foreach lib [$db getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} {
        break
    }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
puts [format "start area: cells %.1f um2, macros %.1f um2, decoder %.1f um2" $cell_area $macro_area $decoder_area]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] \
    [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]]

# place_macro puts the macro on the routing tracks, which can move it a few
# nanometres past the given top or right limit: step it back when that happens.
proc place_fixed {inst x y orientation top right} {
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -allow_overlap
        set box [$inst getBBox]
        if {[microns [$box yMax]] > $top + 1e-6} {
            set y [expr {$y - 0.048}]
        } elseif {[microns [$box xMax]] > $right + 1e-6} {
            set x [expr {$x - 0.048}]
        } else {
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "[$inst getName] does not fit below $top and left of $right"
}

# supply straps over the register files
# Each register file must lie under a whole M9 strap of each net, so that
# the via arrays cover every M4 supply stripe. VDD straps are centred on the
# VDD bump columns and VSS straps half a pitch east of them (Power grid).
proc supply_span {master} {
    set left inf
    set right -inf
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                set left [expr {min($left, [microns [$box xMin]])}]
                set right [expr {max($right, [microns [$box xMax]])}]
            }
        }
    }
    list $left $right
}

proc whole_straps {left right} {
    set half [expr {$::m9_strap_pitch / 2}]
    set origin [lindex $::vdd_bump_origin 0]
    set found {}
    set first [expr {int(ceil(($left + $::m9_strap_width / 2 - $origin) / $half))}]
    for {set k $first} {$origin + $k * $half + $::m9_strap_width / 2 <= $right + 1e-9} {incr k} {
        lappend found [expr {$k % 2 == 0 ? "VDD" : "VSS"}]
    }
    return $found
}

# The margin covers the snap of place_macro to the routing tracks.
set strap_margin 0.1

# The smallest shift in sites that puts a whole strap of each net over the
# supply stripes of a register file whose left edge would be at x.
proc strap_aligned {x master} {
    lassign [supply_span $master] left right
    for {set step 0} {$step < 100} {incr step} {
        foreach shift [list $step [expr {-$step}]] {
            set candidate [expr {$x + $shift * $::site_width}]
            set straps [whole_straps [expr {$candidate + $left + $::strap_margin}] \
                [expr {$candidate + $right - $::strap_margin}]]
            if {"VDD" in $straps && "VSS" in $straps} {
                return $candidate
            }
        }
    }
    error "no place near $x puts a whole strap of each net over [$master getName]"
}

# landings
# Each bump's pad lands on the M9 straps of its net beneath it. Bumps sit
# in columns at the bump pitch, VDD and VSS alternating up each column, so
# the gap between two pads of a column has a pad of each net on either side
# (physical plan, Register-file supply).
proc landing {net column row} {
    lassign $::vdd_bump_origin x0 y0
    set x [expr {$x0 + $column * $::bump_pitch}]
    set y [expr {$y0 + $row * $::bump_pitch + ($net eq "VSS" ? [lindex $::vss_bump_offset 1] : 0.0)}]
    set half [expr {$::bump_pad / 2}]
    list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
proc landing_column_centre {column} {
    expr {[lindex $::vdd_bump_origin 0] + $column * $::bump_pitch}
}

# A file is centred on the gap between two pads of a column, so that both
# pads overlap it by the same length. gap_centre is that gap's middle.
proc on_rows {y} {
    expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}
}

# window files, north
# Window w takes half-column w from the west: the east half of landing
# column 0, then the west and east halves of columns 1 to 5, then the west
# half of column 6. A west half holds the window's files with pins west,
# an east half mirrored with pins east, so each window's logic lies on the
# far side of its pair from the other window of the column. The even file
# straddles the gap between the VDD pad of landing row 3 and the VSS pad
# above it, the odd file the gap between the VSS pad of row 2 and that VDD
# pad, with the keep-out between the two files.
set window_landing_row 3
set vdd_row_centre [expr {[lindex $vdd_bump_origin 1] + $window_landing_row * $bump_pitch}]
set even_bottom [on_rows [expr {$vdd_row_centre + $macro_halo / 2}]]
set odd_bottom [on_rows [expr {$vdd_row_centre - $macro_halo / 2 - $window_height}]]
foreach entry $windows {
    lassign $entry window side inst
    set half [expr {$window + 1}]
    set column [expr {$half / 2}]
    set centre [landing_column_centre $column]
    if {$half % 2} {
        set x [expr {$centre + $macro_halo / 2}]
        set orientation MY
    } else {
        set x [expr {$centre - $macro_halo / 2 - $window_width}]
        set orientation R0
    }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set x [strap_aligned $x [$inst getMaster]]
    set y [expr {$side eq "even" ? $even_bottom : $odd_bottom}]
    place_fixed $inst $x $y $orientation [expr {$y + $window_height}] $core_right
}
set band_bottom $odd_bottom

# codeword buffers, east
# Two columns of two under landing columns 5 and 6, pins facing the decoder
# logic between them, the east column flush with the core edge. Each buffer
# straddles the gap between a VSS pad and the VDD pad above it, in landing
# rows 0 and 1 (from the south), below the window files.
set buffer_centres {}
foreach row {0 1} {
    lappend buffer_centres [expr {[lindex $vdd_bump_origin 1] + ($row + 1) * $bump_pitch - ($bump_pitch - [lindex $vss_bump_offset 1]) / 2}]
}
set east_x [expr {$core_right - $buffer_width}]
set west_x [expr {[landing_column_centre 5] - $buffer_width / 2}]
set west_x [expr {$core_left + round(($west_x - $core_left) / $site_width) * $site_width}]
foreach entry $buffers {
    lassign $entry buffer inst
    set y [on_rows [expr {[lindex $buffer_centres [expr {$buffer % 2 == 0 ? 1 : 0}]] - $buffer_height / 2}]]
    set top [expr {$y + $buffer_height}]
    if {$buffer < 2} {
        place_fixed $inst [strap_aligned $west_x [$inst getMaster]] $y MY $top $core_right
    } else {
        place_fixed $inst [strap_aligned $east_x [$inst getMaster]] $y R0 $top $core_right
    }
}
set stack_bottom [on_rows [expr {[lindex $buffer_centres 0] - $buffer_height / 2}]]
set stack_top [expr {[on_rows [expr {[lindex $buffer_centres 1] - $buffer_height / 2}]] + $buffer_height}]
puts [format "window files from y %.2f to %.2f um, buffers from y %.2f to %.2f um" \
    $odd_bottom [expr {$even_bottom + $window_height}] $stack_bottom $stack_top]

# every register file must overlap a landing of each net
foreach inst [concat [lmap entry $windows {lindex $entry 2}] [lmap entry $buffers {lindex $entry 1}]] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set found 0
        for {set column 0} {$column < $bump_columns} {incr column} {
            for {set row 0} {$row < $bump_rows} {incr row} {
                lassign [landing $net $column $row] x1 y1 x2 y2
                if {[microns [$box xMax]] > $x1 && [microns [$box xMin]] < $x2
                    && [microns [$box yMax]] > $y1 && [microns [$box yMin]] < $y2} {
                    set found 1
                }
            }
        }
        if {!$found} {
            error "[$inst getName] overlaps no $net landing"
        }
    }
}

# keep-outs
# A row piece narrower than an M9 strap pitch may miss the straps of one
# net, which leaves its rails unfed: such pieces are dropped.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width [expr {$m9_strap_pitch + $m9_strap_width}]

# pins
# Clocks sit together at the south centre; the register port, resets and
# scan take the rest of the south edge. The transmit symbols enter through
# the middle gap of the window band, the ADC along the west edge south of
# the band, and the PCS on the east edge just north of the codeword buffers.
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set centre [expr {($die_left + $die_right) / 2}]
place_pin -pin_name clk_dsp -layer $pin_ver_layer -location [list [expr {$centre - 0.48}] $die_bottom] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $pin_ver_layer -location [list [expr {$centre + 0.48}] $die_bottom] -force_to_die_boundary

# The transmit symbols enter at the north edge between landing columns 2
# and 3, over the middle of the window files.
set tx_left [expr {[landing_column_centre 2] + $macro_halo / 2 + $window_width + 2 * $macro_halo}]
set tx_right [expr {[landing_column_centre 3] - $macro_halo / 2 - $window_width - 2 * $macro_halo}]
set_io_pin_constraint -pin_names [get_ports tx_sym*] -region [format "top:%.2f-%.2f" $tx_left $tx_right]
set_io_pin_constraint -pin_names [get_ports {adc_data* adc_valid}] -region [format "left:%.2f-%.2f" \
    [expr {$core_bottom + 10.0}] [expr {$band_bottom - $macro_halo}]]
set pcs_bottom [expr {$stack_top + $macro_halo}]
set_io_pin_constraint -pin_names [get_ports pcs_*] -region [format "right:%.2f-%.2f" \
    $pcs_bottom [expr {$pcs_bottom + 10.0}]]
set_io_pin_constraint -pin_names [get_ports {rst_* cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rdata* cfg_ack scan_*}] \
    -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 4 -min_distance_in_tracks

save_stage
