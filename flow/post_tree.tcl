set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_estimate_layer

# Both modes at both corners: the fast corner joins for hold, and the shift
# mode so that hold between the two shift clocks, which the function mode
# bounds as crossings, is repaired too. The register files keep their
# typical view in every scene.
proc load_scenes {} {
    foreach lib $::fast_libs {
        if {$lib ni $::slow_libs} {
            read_liberty $lib
        }
    }
    set_mode func
    read_sdc $::func_sdc
    read_sdc -mode shift $::shift_sdc
    define_scene ss -mode func -liberty $::slow_libs
    define_scene ff -mode func -liberty $::fast_libs
    define_scene ss_shift -mode shift -liberty $::slow_libs
    define_scene ff_shift -mode shift -liberty $::fast_libs
    set ::modes {func shift}
}
set modes func

# Port budgets count from the mean arrival at the registers, which the
# constraints find only with clock_tree_built set and parasitics in place.
# The constraints take one set of derates for both scenes: the register
# files get the fast role's early derate, so that hold at FF is not
# optimistic, and keep the slow role's late one for setup at SS.
proc time_with_tree {parasitics} {
    set_propagated_clock [all_clocks]
    switch $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        extracted {
            extract_parasitics -ext_model_file $::rcx_rules
            write_spef $::build/$::env(STAGE).spef
            read_spef $::build/$::env(STAGE).spef
        }
    }
    set ::clock_tree_built 1
    foreach mode $::modes {
        if {$mode eq "func"} {
            set sdc $::func_sdc
        } else {
            set sdc $::shift_sdc
        }
        if {[llength $::modes] > 1} {
            set_mode $mode
        }
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        set_timing_derate -early $::macro_fast_early -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
    }
    if {[llength $::modes] > 1} {
        set_mode func
    }
}

proc report_stage {} {
    set report $::build/reports/$::env(STAGE).txt
    set cells 0
    set area 0.0
    set clock_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::tap_master} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match clkbuf* [$inst getName]]} {
            incr clock_cells
        }
    }
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set setup_scene [lindex $scenes 0]
    set hold_scene [expr {"ff" in $scenes ? "ff" : [lindex $scenes end]}]
    # the totals take the worst scene, the path lists name it
    with_output_to_variable text {
        puts [format "cells %d, area %.1f um2 without taps and macros, clock buffers %d" $cells $area $clock_cells]
        puts "scenes $scenes"
        report_worst_slack -max -digits 1
        report_tns -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        foreach scene $scenes {
            puts [format "scene %s: setup %.1f, hold %.1f" $scene \
                [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
        }
        report_check_types -max_slew -max_capacitance -violators
        report_clock_latency -clock clk_dsp
        report_checks -path_delay max -scenes $setup_scene -group_path_count 10 -format end
        report_checks -path_delay min -scenes $hold_scene -group_path_count 10 -format end
        if {"ss_shift" in $scenes} {
            report_checks -path_delay min -scenes {ss_shift ff_shift} -group_path_count 10 -format end
        }
        report_checks -path_delay max -scenes $setup_scene -fields {slew cap fanout} -digits 1
    }
    set file [open $report w]
    puts $file $text
    close $file
    puts $text
}
