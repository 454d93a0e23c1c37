source flow/settings.tcl
source tools/layout_hooks.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

if {$::env(PREVIOUS) eq $netlist} {
    read_verilog $netlist
    link_design rxdsp
} else {
    read_db $::env(PREVIOUS)
}

read_sdc $func_sdc
source $rc_script
if {[llength [[ord::get_db_block] getRows]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {} {
    write_db $::build/$::env(STAGE).odb
    write_def $::build/$::env(STAGE).def
}
