source flow/load.tcl

# Every functional flop becomes the scan flop of the same size and Vt, with
# SE on scan_en. SI stays open until the chains are stitched by location
# after global placement. The reset synchronizers stay plain flops.
# The pins differ, so odb cannot swap the master in place: each flop is
# made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_en_port]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    if {[string match $scan_exclude [string map {\\ {}} [$inst getName]]]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$vt] $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to scan flops, kept $kept synchronizer flops"
if {$kept == 0} {
    error "no flop matches the synchronizer pattern $scan_exclude"
}

global_connect
save_stage
