# each change must come out under this many spare cells
set gate_limit 30
if {[info exists ::env(A1_GATE_LIMIT)]} {
    set gate_limit $::env(A1_GATE_LIMIT)
}

# Spares within this distance (um) of each other belong to one cluster,
# whose last spare of a type is never taken.
set cluster_radius 5.0

# reach of the spares left, sampled on this grid (um)
set spare_reach $spare_pitch
set spare_reach_step 2.5

# the change stages, in order
set a1_stages {a1_1_echo_threshold a1_2_decoder_limit}
