source flow/load.tcl

# routed setup paths at SS in function mode, with the finish stage's
# extracted parasitics
read_spef $build/14_finish.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)\.(g_[a-z]+|u_[a-z_]+)} $name -> top sub]} {
        if {$top in {u_echo u_decoder}} {
            return $top.$sub
        }
        return $top
    }
    if {[regexp {^(u_[a-z_]+)} $name -> top]} {
        return $top
    }
    return other
}

proc place_of {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set path_count 2000
set report [open $build/reports/path_reach.txt w]
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
puts $report "worst $path_count setup ends of each path group at SS, function mode, one path an end"
puts $report "reach: distance from start to end register; span: half perimeter of the box around every cell of the path (um)"

set rows {}
foreach path_end $ends {
    set points [get_property $path_end points]
    set xs {}
    set ys {}
    foreach point $points {
        set pin [get_property $point pin]
        if {$pin eq "NULL" || [$pin is_top_level_port]} {
            continue
        }
        lassign [place_of $pin] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        continue
    }
    set reach [expr {abs([lindex $xs end] - [lindex $xs 0]) + abs([lindex $ys end] - [lindex $ys 0])}]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [expr {[get_property $path_end slack]}]
    lappend rows [list $slack $reach $span [unit_of $start] [unit_of $end] $start $end]
}

# distribution
foreach limit {25 50 100} {
    set count 0
    foreach row $rows {
        if {[lindex $row 2] > $limit} {
            incr count
        }
    }
    puts $report [format "span over %3d um: %4d of %d paths" $limit $count [llength $rows]]
}

# the worst path of each span
foreach limit {25 50 100} {
    foreach row $rows {
        lassign $row slack reach span from to start end
        if {$span > $limit} {
            puts $report [format "worst path with a span over %3d um: %6.1f ps, span %6.1f um, %s -> %s" $limit $slack $span $start $end]
            break
        }
    }
}

# worst paths
puts $report "\nworst 15 paths: slack (ps), reach, span (um), start, end"
foreach row [lrange $rows 0 14] {
    lassign $row slack reach span from to start end
    puts $report [format "%7.1f %6.1f %6.1f  %s -> %s" $slack $reach $span $start $end]
}

# by unit pair
array set worst {}
array set longest {}
array set paths {}
foreach row $rows {
    lassign $row slack reach span from to
    set key "$from -> $to"
    if {![info exists worst($key)]} {
        set worst($key) $slack
        set longest($key) $span
        set paths($key) 0
    }
    incr paths($key)
    if {$span > $longest($key)} {
        set longest($key) $span
    }
}
puts $report "\nby unit of start and end: paths, worst slack (ps), longest span (um)"
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
    puts $report [format "%-44s %5d %7.1f %6.1f" $key $paths($key) $worst($key) $longest($key)]
}
# register-file clock gate enables
puts $report "\nregister-file clock gate enables: worst setup path to each kind of gate"
foreach kind {u_read_gate u_write_gate} {
    foreach file {u_even u_odd u_buffer} {
        set ends [get_pins -quiet *.${file}.${kind}.u_icg/ENA]
        if {![llength $ends]} {
            continue
        }
        set path_end [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1] 0]
        if {$path_end eq ""} {
            puts $report [format "%-22s no timed path" "$file $kind"]
            continue
        }
        puts $report [format "%-22s %7.1f ps  %s -> %s" "$file $kind" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
close $report
