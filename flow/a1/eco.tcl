set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bare {name} {
    string map {\\ {}} $name
}

# cells by name, registers also by their rtl name without the suffix that
# synthesis gives them
set cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set name [bare [$inst getName]]
    dict set cells $name $inst
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict lappend registers $register $inst
    }
}

proc cell {name} {
    if {![dict exists $::cells $name]} {
        error "no cell $name in the database"
    }
    dict get $::cells $name
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the database"
    }
    set found [dict get $::registers $name]
    if {[llength $found] != 1} {
        error "register $name is held by [llength $found] cells"
    }
    lindex $found 0
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[bare [$inst getName]] has no pin $name"
    }
    return $iterm
}

proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "[bare [$inst getName]]/$name is not connected"
    }
    return $net
}

# the output of a register: SDFH has only QN, which carries the complement
proc register_output {name} {
    net_of [register $name] QN
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc microns {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

# spares
# A spare is free while every input (D of a flop) is still on the low net
# of its set.
proc spare_type {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} type
    return $type
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
        lappend spares $inst
    }
}
if {![llength $spares]} {
    error "the database has no spare cells"
}

# change bookkeeping
set roles {}

proc begin_change {name} {
    set ::change $name
    set ::taken {}
    set ::touched [dict create]
    set ::removed {}
    set ::driven {}
    set ::registers_held {}
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# The nearest free spare of the type, but never the last of its type in a
# cluster, so that every core point keeps every type within reach.
proc take {type anchor} {
    set free {}
    foreach inst $::spares {
        if {[spare_type $inst] eq $type && [lsearch -exact $::taken $inst] < 0 && [spare_free $inst]} {
            lappend free [list $inst [centre [list $inst]]]
        }
    }
    set radius [expr {$::cluster_radius * $::dbu}]
    set best ""
    set best_distance inf
    foreach entry $free {
        lassign $entry inst place
        set d [distance $anchor $place]
        if {$d >= $best_distance} {
            continue
        }
        set neighbours 0
        foreach other $free {
            if {[lindex $other 0] ne $inst && [distance $place [lindex $other 1]] <= $radius} {
                incr neighbours
            }
        }
        if {$neighbours > 0} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no free $type spare is left beside another of its type"
    }
    lappend ::taken $best
    return $best
}

# Spare gates, their low nets and the kept gates are dont_touch, which
# also bars rewiring, so the mark is lifted for the edit and set again.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $kept
}

# a spare gate: pins is a list of pin and net, and its output gets a new net
proc gate {type anchor pins output} {
    set inst [take $type $anchor]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]
        }
    }
    if {[lsort $inputs] ne [lsort [dict keys $pins]]} {
        error "$type has the inputs $inputs, the map gives [dict keys $pins]"
    }
    dict for {name net} $pins {
        attach [pin $inst $name] $net
    }
    if {[$::block findNet $output] ne "NULL"} {
        error "net $output exists already"
    }
    set net [odb::dbNet_create $::block $output]
    $net setSigType SIGNAL
    attach [$inst findITerm Y] $net
    lappend ::roles [list $::change $inst $output]
    return $net
}

# A spare flop keeps its clock and its place in the scan chain. D moves to
# the given net, and QN, the chain net, carries the complement of the state.
# The flop stands for the rtl register named.
proc flop {anchor register} {
    set inst [take [lindex $::spare_flop 0] $anchor]
    set output [net_of $inst QN]
    lappend ::roles [list $::change $inst "$register (QN [$output getName])"]
    lappend ::registers_held [list [$inst getName] $register]
    return $inst
}

proc load_flop {inst net} {
    attach [pin $inst D] $net
}

# a kept gate's tied input moves to the net; its tie cell stays in place
# and its tie net goes
proc drive {iterm net} {
    set tie [$iterm getNet]
    if {$tie eq "NULL"} {
        error "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [$tie getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is not tied"
    }
    attach $iterm $net
    if {[$tie getITermCount] == 1} {
        dict unset ::touched [$tie getName]
        lappend ::removed [$tie getName]
        $tie setDoNotTouch 0
        odb::dbNet_destroy $tie
    }
    lappend ::driven "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [$net getName]"
}

# copies of a signal through buffers and inverters, as net and inversion
proc copies {root} {
    set found [dict create [$root getName] [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set next $inverted
            } elseif {[string match INV* $master]} {
                set next [expr {!$inverted}]
            } else {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
                dict set found [$output getName] [list $output $next]
                lappend queue [list $output $next]
            }
        }
    }
    dict values $found
}

# the output of an AND2 cell of A0 whose inputs are the net and a copy of
# root (inverted as given), or nothing
proc existing_and {net root inverted} {
    set partners {}
    foreach entry [copies $root] {
        if {[lindex $entry 1] == $inverted} {
            lappend partners [lindex $entry 0]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^AND2x} [[$inst getMaster] getName]]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && $other ne $iterm && [$other getNet] in $partners} {
                return [net_of $inst Y]
            }
        }
    }
    return ""
}

proc net_distance {net anchor} {
    set best inf
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne "NULL"} {
            set best [expr {min($best, [distance $anchor [centre [list [$iterm getInst]]]])}]
        }
    }
    return $best
}

# The copy of root (inverted 0) or of its complement (1) with a pin nearest
# to the anchor; a spare inverter makes the complement where no copy has
# it. The stages put every gate that reads a net of A0 beside that net, so
# that the net gains a short stub and no long wire: a long wire on a
# register's own output slowed the paths it already served by up to 158 ps.
proc copy_of {root inverted anchor} {
    set best ""
    set best_distance inf
    set other ""
    set other_distance inf
    foreach entry [copies $root] {
        lassign $entry net polarity
        set d [net_distance $net $anchor]
        if {$polarity == $inverted && $d < $best_distance} {
            set best $net
            set best_distance $d
        } elseif {$polarity != $inverted && $d < $other_distance} {
            set other $net
            set other_distance $d
        }
    }
    if {$best ne ""} {
        return $best
    }
    gate INVx1 $anchor [list A $other] [$root getName]_a1_inverted
}

# report
proc spare_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc end_change {limit} {
    set report $::build/reports/$::env(STAGE).txt
    set used [dict create]
    foreach inst $::taken {
        dict incr used [spare_type $inst]
    }
    set count [llength $::taken]

    # free spares against the cell area, as the targets check counts them
    set cell_area 0.0
    foreach inst [$::block getInsts] {
        if {![regexp {TAPCELL|FILLER|fakeregfile} [[$inst getMaster] getName]]} {
            set cell_area [expr {$cell_area + [spare_area $inst]}]
        }
    }
    set free_area 0.0
    set all_area 0.0
    set places [dict create]
    foreach inst $::spares {
        set all_area [expr {$all_area + [spare_area $inst]}]
        if {[spare_free $inst]} {
            set free_area [expr {$free_area + [spare_area $inst]}]
            dict set places [spare_type $inst] [centre [list $inst]] 1
        }
    }

    # Each free spare type must still reach every core point, sampled on a
    # grid, by straight distance from the cell centre.
    set core [$::block getCoreArea]
    set step [expr {$::spare_reach_step * $::dbu}]
    set reach {}
    foreach type [lsort [dict keys $places]] {
        set points [dict keys [dict get $places $type]]
        set worst 0.0
        for {set y [$core yMin]} {$y <= [$core yMax]} {set y [expr {$y + $step}]} {
            for {set x [$core xMin]} {$x <= [$core xMax]} {set x [expr {$x + $step}]} {
                set nearest inf
                foreach point $points {
                    lassign $point px py
                    set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
                }
                set worst [expr {max($worst, $nearest)}]
            }
        }
        lappend reach [list $type [expr {$worst / $::dbu}]]
    }

    set lines {}
    lappend lines "change $::change: $count spare cells (limit: fewer than $limit)"
    lappend lines "by type: [join [lmap {type n} [lsort -stride 2 $used] {format "%s %d" $type $n}] {, }]"
    lappend lines ""
    lappend lines "spares taken:"
    foreach role $::roles {
        lassign $role change inst function
        if {$change eq $::change} {
            lassign [centre [list $inst]] x y
            lappend lines [format "  %-36s %-10s (%s, %s) %s" [$inst getName] [spare_type $inst] [microns $x] [microns $y] $function]
        }
    }
    lappend lines ""
    lappend lines "kept gate inputs driven:"
    foreach line $::driven {
        lappend lines "  $line"
    }
    lappend lines ""
    lappend lines "nets touched ([dict size $::touched]): [join [lsort [dict keys $::touched]] { }]"
    lappend lines "tie nets removed ([llength $::removed]): [join [lsort $::removed] { }]"
    lappend lines ""
    lappend lines [format "free spares %.1f um2 of %.1f um2, %.2f%% of the cell area (%.1f um2)" \
        $free_area $all_area [expr {100.0 * $free_area / $cell_area}] $cell_area]
    set types_short {}
    foreach entry $reach {
        lassign $entry type worst
        set mark [expr {$worst <= $::spare_reach ? "within" : "BEYOND"}]
        lappend lines [format "free %-8s every core point within %.1f um (%s %.1f um)" $type $worst $mark $::spare_reach]
        if {$worst > $::spare_reach} {
            lappend types_short $type
        }
    }
    set within [expr {[llength $reach] - [llength $types_short]}]
    lappend lines "types left within $::spare_reach um of every core point: $within of [llength $reach]"

    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]

    if {$count >= $limit} {
        error "change $::change takes $count spare cells, the limit is fewer than $limit"
    }

    # the rtl registers that spare flops now hold, for the equivalence proof
    set file [open $::build/reports/$::env(STAGE).registers w]
    foreach entry $::registers_held {
        puts $file [join $entry " "]
    }
    close $file

    # the nets whose pins changed lose their wires and are routed again
    set file [open $::build/reports/$::env(STAGE).nets w]
    foreach name [lsort [dict keys $::touched]] {
        set net [dict get $::touched $name]
        puts $file $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    close $file
}

# routes of the touched nets, then wires in detail around the others
proc route_change {} {
    global_route -end_incremental
    detailed_route -output_drc $::build/reports/$::env(STAGE)_drc.rpt -verbose 1
}
