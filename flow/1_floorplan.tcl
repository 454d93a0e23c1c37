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
if {[llength $windows] != 2 * $window_rows * $window_columns || [llength $buffers] != 4} {
    error "found [llength $windows] window macros and [llength $buffers] codeword macros"
}
set windows [lsort -integer -index 0 $windows]
set buffers [lsort -integer -index 0 $buffers]

# macro sizes
set window_width [microns [[$db findMaster $window_master] getWidth]]
set window_height [microns [[$db findMaster $window_master] getHeight]]
set buffer_width [microns [[$db findMaster $buffer_master] getWidth]]
set buffer_height [microns [[$db findMaster $buffer_master] getHeight]]
set tile_width [expr {2 * $window_width + $window_channel}]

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

# window band, north
# Window w takes row w / 6 from the north and column w % 6 from the west.
# Each tile is an even macro mirrored so its pins face east, the channel,
# and an odd macro with its pins facing west.
set core_width [expr {$core_right - $core_left}]
set tile_gap [expr {($core_width - $window_columns * $tile_width) / $window_columns}]
set row_top $core_top
for {set row 0} {$row < $window_rows} {incr row} {
    set row_bottom $row_top
    foreach entry $windows {
        lassign $entry window side inst
        if {$window / $window_columns != $row} {
            continue
        }
        set column [expr {$window % $window_columns}]
        set tile_left [expr {$core_left + $tile_gap / 2 + $column * ($tile_width + $tile_gap)}]
        set tile_left [expr {$core_left + round(($tile_left - $core_left) / $site_width) * $site_width}]
        set x [expr {$side eq "even" ? $tile_left : $tile_left + $window_width + $window_channel}]
        set x [strap_aligned $x [$inst getMaster]]
        place_fixed $inst $x [expr {$row_top - $window_height}] [expr {$side eq "even" ? "MY" : "R0"}] \
            $row_top $core_right
        set row_bottom [expr {min($row_bottom, [microns [[$inst getBBox] yMin]])}]
    }
    set row_top $row_bottom
}
set band_bottom $row_top

# codeword buffers, east
# Two columns of two, pins facing the decoder logic between them, and the
# east column flush with the core edge. The channel holds the decoder at
# the start utilization.
set stack_height [expr {2 * $buffer_height + 2 * $macro_halo}]
set decoder_channel [expr {$decoder_area / $utilization / $stack_height + 2 * $macro_halo}]
set decoder_channel [expr {ceil($decoder_channel / $site_width) * $site_width}]
set stack_bottom [expr {$core_bottom + ($band_bottom - $macro_halo - $core_bottom - $stack_height) / 2}]
set stack_bottom [expr {$core_bottom + round(($stack_bottom - $core_bottom) / $row_height) * $row_height}]
set east_x [expr {$core_right - $buffer_width}]
set west_x [expr {$east_x - $decoder_channel - $buffer_width}]
foreach entry $buffers {
    lassign $entry buffer inst
    set y [expr {$stack_bottom + ($buffer % 2 == 0 ? $buffer_height + 2 * $macro_halo : 0.0)}]
    set top [expr {$y + $buffer_height}]
    if {$buffer < 2} {
        place_fixed $inst [strap_aligned $west_x [$inst getMaster]] $y MY $top $core_right
    } else {
        place_fixed $inst [strap_aligned $east_x [$inst getMaster]] $y R0 $top $core_right
    }
}
puts [format "decoder channel %.2f um, buffer stack from y %.2f to %.2f um" \
    $decoder_channel $stack_bottom [expr {$stack_bottom + $stack_height}]]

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

set middle_gap_left [expr {$core_left + $tile_gap / 2 + ($window_columns / 2) * ($tile_width + $tile_gap) - $tile_gap}]
set_io_pin_constraint -pin_names [get_ports tx_sym*] -region [format "top:%.2f-%.2f" \
    [expr {$middle_gap_left + $macro_halo}] [expr {$middle_gap_left + $tile_gap - $macro_halo}]]
set_io_pin_constraint -pin_names [get_ports {adc_data* adc_valid}] -region [format "left:%.2f-%.2f" \
    [expr {$core_bottom + 10.0}] [expr {$band_bottom - $macro_halo}]]
set pcs_bottom [expr {$stack_bottom + $stack_height + $macro_halo}]
set_io_pin_constraint -pin_names [get_ports pcs_*] -region [format "right:%.2f-%.2f" \
    $pcs_bottom [expr {$pcs_bottom + 10.0}]]
set_io_pin_constraint -pin_names [get_ports {rst_* cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rdata* cfg_ack scan_*}] \
    -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 4 -min_distance_in_tracks

save_stage
