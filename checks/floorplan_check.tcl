# Checks the flow's settings and a database of rxdsp against the floorplan
# and scan plan. CHECK_DB names the database: the floorplan's for the start
# utilization (CHECK_PART=start), else the placed one. Every finding prints
# as "fail: ..." and the session exits 1.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

set failures 0
proc judge {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $text"
    } else {
        puts "fail: $text"
        incr ::failures
    }
}

proc bare {name} {
    string map {\\ {}} $name
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc box_area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

set part $::env(CHECK_PART)
if {$part ni {start placed}} {
    error "CHECK_PART must be start or placed, not $part"
}

# settings
judge {abs($utilization - 0.60) < 1e-9} "start utilization set to 60% ([expr {100 * $utilization}]%)"
judge {$scan_chains == 16} "16 scan chains set ($scan_chains)"
judge {[regexp {^M(\d)-M(\d)$} $signal_layers -> low high] && $low >= 1 && $high == 7} \
    "signal routing within M1 to M7, up to M7 ($signal_layers)"
judge {[regexp {^M(\d)-M(\d)$} $clock_layers -> low high] && $low >= 1 && $high <= 7} \
    "clock routing within M1 to M7 ($clock_layers)"
judge {$macro_halo >= 2.0} "macro keep-out of at least 2 um ($macro_halo um)"

# start utilization, with each flop at its scan twin's size
read_db $::env(CHECK_DB)
if {$part eq "start"} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size vt]} {
            set master [$db findMaster SDFHx${size}_$vt]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set start [expr {100.0 * $area / [box_area [$block getCoreArea]]}]
    judge {abs($start - 60.0) <= 1.0} [format "utilization at the start %.1f%% (60%% within 1)" $start]
    set core [$block getCoreArea]
    set ratio [expr {double([$core dx]) / [$core dy]}]
    judge {abs($ratio - 1.6) <= 0.05} [format "core %.1f x %.1f um, width over height %.2f (1.6)" \
        [microns [$core dx]] [microns [$core dy]] $ratio]
    puts "FLOORPLAN CHECK [expr {$failures ? "FAILED with $failures findings" : "PASSED"}]"
    exit [expr {$failures ? 1 : 0}]
}

# the placed design
read_sdc $func_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline held at the figures fixed at RTL freeze
judge {abs([microns [$die dx]] - $die_width) < 1e-6 && abs([microns [$die dy]] - $die_height) < 1e-6} \
    [format "die %.3f x %.3f um as frozen" [microns [$die dx]] [microns [$die dy]]]
judge {abs([microns [$core xMin]] - $core_margin) < 1e-6 && abs([microns [$core yMin]] - $core_margin) < 1e-6
       && abs([microns [expr {[$die xMax] - [$core xMax]}]] - $core_margin) < 1e-6
       && abs([microns [expr {[$die yMax] - [$core yMax]}]] - $core_margin) < 1e-6} \
    [format "core %.3f x %.3f um, %.2f um inside the die" [microns [$core dx]] [microns [$core dy]] $core_margin]

# power grid counts
if {$part eq "placed"} {
    source flow/grid_count.tcl
    set grid_report [file rootname $::env(CHECK_DB)]_grid_count.txt
    grid_count $grid_report
    foreach net {VDD VSS} {
        judge {$grid_fewest_stacks($net) >= 1} "every $net rail piece has a stack to M9 (fewest $grid_fewest_stacks($net))"
    }
    judge {$grid_least_stripe_cuts >= 8} \
        "every register file supply stripe has 8 or more cuts on V4 and on V5 (least $grid_least_stripe_cuts)"
    judge {$grid_least_straps_under_bump >= 2} \
        "every bump's pad covers two or more whole straps of its net (least $grid_least_straps_under_bump)"
}

# macros
set windows {}
set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [bare [$inst getName]]
    if {[regexp $window_pattern $name -> window side]} {
        lappend windows [list $window $side $inst]
    } elseif {[regexp $buffer_pattern $name -> buffer]} {
        lappend buffers [list $buffer $inst]
    }
}
judge {[llength $windows] == 24 && [llength $buffers] == 4} \
    "24 window and 4 codeword macros found ([llength $windows], [llength $buffers])"

# register files on the landings (physical plan, Register-file supply):
# each file overlaps a bump landing of each net
proc overlaps_landing {box net} {
    lassign $::vdd_bump_origin x0 y0
    set half [expr {$::bump_pad / 2}]
    for {set column 0} {$column < $::bump_columns} {incr column} {
        for {set row 0} {$row < $::bump_rows} {incr row} {
            set x [expr {$x0 + $column * $::bump_pitch}]
            set y [expr {$y0 + $row * $::bump_pitch + ($net eq "VSS" ? [lindex $::vss_bump_offset 1] : 0.0)}]
            if {[microns [$box xMax]] > $x - $half && [microns [$box xMin]] < $x + $half
                && [microns [$box yMax]] > $y - $half && [microns [$box yMin]] < $y + $half} {
                return 1
            }
        }
    }
    return 0
}
foreach entry [concat $windows $buffers] {
    set inst [lindex $entry end]
    set name [bare [$inst getName]]
    foreach net {VDD VSS} {
        judge {[overlaps_landing [$inst getBBox] $net]} "$name overlaps a $net landing"
    }
}

# window files: window w in half-column w from the west, the pair's pins
# facing away from the landing column's centre, the even file above the odd
set band_bottom [$core yMax]
foreach entry $windows {
    lassign $entry window side inst
    set want [expr {($window + 1) % 2 ? "MY" : "R0"}]
    judge {[$inst getOrient] eq $want} "window $window $side macro is $want ([$inst getOrient])"
    judge {[$inst isFixed]} "window $window $side macro is fixed"
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
    set boxes($window,$side) [$inst getBBox]
}
for {set window 0} {$window < 12} {incr window} {
    if {![info exists boxes($window,even)] || ![info exists boxes($window,odd)]} {
        judge 0 "window $window has both macros"
        continue
    }
    set even $boxes($window,even)
    set odd $boxes($window,odd)
    judge {[$even xMin] == [$odd xMin] && [$even yMin] >= [$odd yMax]} "window $window even file above its odd file"
    if {$window > 0} {
        set west $boxes([expr {$window - 1}],even)
        judge {[$even xMin] > [$west xMax] && [$even yMin] == [$west yMin]} "window $window east of window [expr {$window - 1}]"
    }
}
judge {[$core yMax] - [lindex [lsort -integer [lmap entry $windows {[[lindex $entry 2] getBBox] yMax}]] end] < [ord::microns_to_dbu 12.0]} \
    "window files within 12 um of the north core edge"

foreach entry $buffers {
    lassign $entry buffer inst
    set box [$inst getBBox]
    if {$buffer < 2} {
        judge {[$inst getOrient] eq "MY"} "codeword buffer $buffer in the west column, pins east ([$inst getOrient])"
    } else {
        judge {[$inst getOrient] eq "R0"} "codeword buffer $buffer in the east column, pins west ([$inst getOrient])"
        judge {[$box xMax] == [$core xMax]} "codeword buffer $buffer flush with the east core edge"
    }
    judge {[$box yMax] <= $band_bottom} "codeword buffer $buffer south of the window files"
}

# keep-outs: no row and no cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intrusions 0
set macros [lmap entry [concat $windows $buffers] {lindex $entry end}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo
            && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            incr intrusions
        }
    }
}
judge {$intrusions == 0} "no row inside a macro keep-out ($intrusions)"

# taps: every row piece has taps, and no point of it is farther than the reach
set reach [ord::microns_to_dbu $tap_reach]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
    }
}
set far 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend xs $x
            }
        }
    }
    if {![llength $xs]} {
        incr far
        continue
    }
    set xs [lsort -integer $xs]
    set gap [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        set gap [expr {max($gap, ($b - $a) / 2)}]
    }
    if {$gap > $reach} {
        incr far
    }
}
judge {$far == 0} "every row piece within [format %g $tap_reach] um of a tap ($far beyond)"

# pin sides
proc side {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$::die yMin]} { return south }
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
    return inside
}
set sides {
    south {clk_dsp cfg_clk rst_* cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rdata* cfg_ack scan_*}
    west {adc_data* adc_valid}
    north {tx_sym*}
    east {pcs_*}
}
set misplaced {}
set counted 0
dict for {want patterns} $sides {
    foreach bterm [$block getBTerms] {
        set name [bare [$bterm getName]]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr counted
                if {[side $name] ne $want} {
                    lappend misplaced "$name [side $name]"
                }
                break
            }
        }
    }
}
set signals [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
judge {$counted == $signals && ![llength $misplaced]} \
    "every signal pin on its side ($counted of $signals; [lrange $misplaced 0 5])"
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach clock {clk_dsp cfg_clk} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    judge {abs(([$box xMin] + [$box xMax]) / 2 - $centre) < [$die dx] / 20} "$clock at the south edge centre"
}

# scan chains
# Repair may put buffers or inverter pairs between a flop and the next SI.
proc clock_of {inst} {
    lsort -unique [lmap clock [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] clocks] {get_name $clock}]
}
proc follow {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] && [llength $loads] < 1000} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
            } elseif {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}
set in_chain {}
set chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set out [$block findBTerm scan_out\[$chain\]]
    set order {}
    set domains {}
    set reaches 0
    while {1} {
        set next ""
        foreach load [follow $net] {
            if {$load eq $out} {
                set reaches 1
            } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [dict exists $in_chain $next]} {
            break
        }
        set reaches 0
        dict set in_chain $next $chain
        lappend order $next
        lappend domains {*}[clock_of $next]
        set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    set end [lindex $order end]
    set want [expr {$chain == $cfg_chain ? "cfg_clk" : "clk_dsp"}]
    judge {[llength $order] > 0 && $reaches} "chain $chain runs from scan_in to scan_out ([llength $order] flops)"
    judge {$domains eq $want} "chain $chain stays on $want ($domains)"
    judge {$end ne "" && ![string match $sync_first_stage [bare [$end getName]]]} \
        "chain $chain does not end on a synchronizer first stage"
    if {[llength $order] > 0 && $reaches} {
        incr chains
    }
}
judge {$chains == 16} "16 complete scan chains ($chains)"

set loose 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $in_chain $inst]} {
        incr loose
    }
    if {[string match DFF* $master] && ![string match $scan_exclude [bare [$inst getName]]]} {
        incr plain
    }
}
judge {$loose == 0} "every scan flop is in a chain ($loose outside)"
judge {$plain == 0} "every flop but the reset synchronizers is a scan flop ($plain plain)"

puts "FLOORPLAN CHECK [expr {$failures ? "FAILED with $failures findings" : "PASSED"}]"
exit [expr {$failures ? 1 : 0}]
