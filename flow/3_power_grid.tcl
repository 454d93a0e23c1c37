source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M9 straps, and a via stack from every M9
# strap to every rail it crosses
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_strap_pitch \
    -offset [expr {$m9_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# Two cuts a level keep each stack narrow, so that it blocks few M3 to M7 tracks.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# window band: M8 straps over each register file, tied to the M9 straps
# An M8 strap over the rows would cover the rails of the other net and cut
# their stacks, so the horizontal straps stay over the macros.
define_pdn_grid -name window_files -macro -cells $window_master -halo 0
add_pdn_stripe -grid window_files -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
    -offset $m8_strap_offset -starts_with POWER
add_pdn_connect -grid window_files -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
# Wider spacing of the V8 cuts than pdngen's default passes the layout rules.
add_pdn_connect -grid window_files -layers {M8 M9} -cut_pitch 0.114

# codeword buffers: their M4 supply pins join the M9 straps that cross them
define_pdn_grid -name buffer_files -macro -cells $buffer_master -halo 0
add_pdn_connect -grid buffer_files -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
