source flow/load.tcl

# cells without a timing view are taps and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}

set used {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr used [[$inst getMaster] getName]
}
set left_out {}
foreach name $physical_only {
    if {[dict exists $used $name]} {
        lappend left_out "$name [dict get $used $name]"
    }
}
puts "left out: [join $left_out {, }]"

write_verilog -remove_cells $physical_only $::env(NETLIST)
