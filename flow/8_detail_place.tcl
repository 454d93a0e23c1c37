source flow/load.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# scan_en is constant in the functional mode, so its tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement
global_connect
save_stage
