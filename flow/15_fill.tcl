source flow/load.tcl

# filler in every gap, so the wells and implants run unbroken along the rows
filler_placement $fill_cells
check_placement
global_connect

save_stage
