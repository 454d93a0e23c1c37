# clk_dsp insertion and skew over every sink, flops and register-file clock
# pins alike, at SS, TT and FF. CHECK_DB names the database, and
# CHECK_MAX_INSERTION and CHECK_MAX_SKEW (ps) may replace the limits of the
# settings, so that the check can be seen to fail.

source flow/settings.tcl

set max_insertion $clock_max_insertion
set max_skew $clock_max_skew
if {[info exists ::env(CHECK_MAX_INSERTION)]} {
    set max_insertion $::env(CHECK_MAX_INSERTION)
}
if {[info exists ::env(CHECK_MAX_SKEW)]} {
    set max_skew $::env(CHECK_MAX_SKEW)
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

# Cells that pass the clock on: buffers, inverters and clock gates. Every
# other cell on the tree is a sink.
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![info exists cell_kinds($name)]} {
        set kind sink
        if {![$master isBlock]} {
            set lib_cell [lindex [get_lib_cells */$name] 0]
            if {$lib_cell eq ""} {
                error "no Liberty view of $name"
            }
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set kind repeater
            } elseif {[string match $::clock_gate_cells $name]} {
                set kind gate
            }
        }
        set cell_kinds($name) $kind
    }
    return $cell_kinds($name)
}

proc tree_sinks {net} {
    set sinks {}
    set gates 0
    set repeaters 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            switch [cell_kind [$inst getMaster]] {
                sink {
                    lappend sinks $pin
                    continue
                }
                gate {
                    incr gates
                }
                repeater {
                    incr repeaters
                }
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    list $sinks $gates $repeaters
}

# rising-edge latency midway between the early and late arrival, in ps
proc latency {pin scene} {
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk_dsp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk_dsp arrival at $name in $scene"
    }
    list [expr {($early + $late) / 2.0}] $early $late
}

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
    foreach lib [concat $typical_libs $fast_libs] {
        read_liberty $lib
    }
    read_db $::env(CHECK_DB)
    define_scene ss -liberty $slow_libs
    define_scene tt -liberty $typical_libs
    define_scene ff -liberty $fast_libs
    read_sdc $func_sdc
    source $rc_script
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set spef $build/clock_tree_check.spef
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $spef
        read_spef $spef
        puts "parasitics: extracted from the routed wires"
    } else {
        set_wire_rc -clock -layer $clock_estimate_layer
        estimate_parasitics -placement
        puts "parasitics: estimated from the placement, clock wires as $clock_estimate_layer"
    }

    set port [$block findBTerm clk_dsp]
    lassign [tree_sinks [$port getNet]] sink_pins gates repeaters
    puts "clk_dsp: [llength $sink_pins] sinks, $gates clock gates, $repeaters buffers and inverters"
    judge {[llength $sink_pins] > 0} "clk_dsp reaches its sinks"

    set macro_pins 0
    set reached {}
    foreach pin $sink_pins {
        dict set reached [$pin getId] 1
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name $macro_clock_pins {
            set pin [$inst findITerm $name]
            if {$pin eq "NULL"} {
                continue
            }
            incr macro_pins
            judge {[dict exists $reached [$pin getId]]} "[bare [$inst getName]]/$name is on the clk_dsp tree"
        }
    }
    judge {$macro_pins > 0} "the register files' clock pins are found ($macro_pins)"

    set sta_pins {}
    foreach pin $sink_pins {
        set found [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {[llength $found] != 1} {
            error "no single timing pin for [bare [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
        }
        lappend sta_pins $found
    }
    foreach scene {ss tt ff} {
        set first [latency [lindex $sta_pins 0] $scene]
        lassign $first low early late
        set high $low
        set low_pin [lindex $sta_pins 0]
        set high_pin $low_pin
        set earliest $early
        set latest $late
        set sum 0.0
        foreach pin $sta_pins {
            lassign [latency $pin $scene] mid early late
            set sum [expr {$sum + $mid}]
            if {$mid < $low} {
                set low $mid
                set low_pin $pin
            }
            if {$mid > $high} {
                set high $mid
                set high_pin $pin
            }
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
        }
        set skew [expr {$high - $low}]
        puts [format "%s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (first %s, last %s); derated %.1f to %.1f ps" \
            $scene $low $high [expr {$sum / [llength $sta_pins]}] $skew [get_full_name $low_pin] [get_full_name $high_pin] \
            $earliest $latest]
        judge {$high <= $max_insertion} [format "%s insertion %.1f ps within %s ps" $scene $high $max_insertion]
        judge {$skew <= $max_skew} [format "%s skew %.1f ps within %s ps" $scene $skew $max_skew]
    }
} message]} {
    puts "fail: the clock tree could not be measured: $message"
    exit 1
}

if {$failures} {
    puts "CLOCK TREE CHECK FAILED: $failures"
    exit 1
}
puts "CLOCK TREE CHECK PASSED"
exit 0
