source flow/load.tcl

# repair may size and buffer, but adds no flops or clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# One tie cell drives every tied macro pin after synthesis: give each load its own.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage
