source flow/load.tcl

# repair may size and buffer, but adds no flops or clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# One tie cell drives every tied macro pin after synthesis: give each load its own.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# respin hooks
# A1 drives a kept gate's tied input from a register that has no path to
# the gate in A0, so the placer may leave the two far apart: with the
# codeword buffers on the landings degree[4] lay 89 um from the correctable
# gate and A1 missed setup by 38 ps. Each such register is set on its gate,
# and the detailed placer moves it to the nearest free site.
set block [ord::get_db_block]
foreach {register_pattern gate_name} $respin_neighbours {
    set gate [$block findInst $gate_name]
    set registers [lmap inst [$block getInsts] {
        expr {[string match $register_pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
    }]
    if {$gate eq "NULL" || [llength $registers] != 1} {
        error "respin hook $register_pattern beside $gate_name: found [llength $registers] registers"
    }
    lassign [$gate getLocation] x y
    [lindex $registers 0] setLocation $x $y
}

save_stage
