source flow/load.tcl
source flow/a1/settings.tcl
set block [ord::get_db_block]

# every net whose pins a change moved is routed again
set unrouted {}
foreach stage $a1_stages {
    set file [open $build/reports/$stage.nets]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$stage touched the net $name, which the database no longer has"
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    close $file
}
if {[llength $unrouted]} {
    error "[llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]"
}

# The changes add and move no cell, so the A0 fill still closes every row.
check_placement

save_stage
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/$::env(STAGE).v

# timing on extracted wires, and through the kept gates the changes drive
source flow/post_tree.tcl
load_scenes
time_with_tree extracted
report_stage

set kept_gates {u_dfe.u_update_gate.u_and u_decoder.u_readout.u_correctable_gate.u_and u_decoder.u_limit_readback.u_and
                {u_echo.g_threshold[0].u_eco_threshold.u_and} {u_echo.g_threshold[3].u_eco_threshold.u_and}}
set hooks {}
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] in $kept_gates} {
        lappend hooks [get_pins [$inst getName]/B]
    }
}
if {[llength $hooks] != [llength $kept_gates]} {
    error "found [llength $hooks] of the [llength $kept_gates] kept gates"
}
with_output_to_variable text {
    foreach hook $hooks {
        report_checks -path_delay max -scenes ss -through $hook -format end
        report_checks -path_delay min -scenes ff -through $hook -format end
    }
}
set file [open $build/reports/$::env(STAGE)_hooks.txt w]
puts $file $text
close $file
puts $text
