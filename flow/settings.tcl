# kit views
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef]
set slow_libs [concat \
    [lsort [glob build/synth/lib/*_LVT_SS.lib]] \
    [lsort [glob build/synth/lib/*_RVT_SS.lib]] \
    [lsort [glob build/synth/lib/*_SLVT_SS.lib]] \
    [list build/synth/lib/fakeregfile_32x46.lib build/synth/lib/fakeregfile_64x64.lib]]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set site asap7sc7p5t
set netlist build/synth/rxdsp.v
set func_sdc constraints/rxdsp_func.sdc
set shift_sdc constraints/rxdsp_shift.sdc
set build build/rxdsp

# floorplan
# The outline was fixed at RTL freeze: a 1.6:1 core sized for 60% start
# utilization of cells and macros (physical plan, Outline).
set utilization 0.60
set die_width 234.414
set die_height 148.500
set core_margin 2.16
set macro_halo 2.0
set window_count 12
set window_master fakeregfile_32x46
set buffer_master fakeregfile_64x64
set window_pattern {u_echo\.g_window\[(\d+)\]\.u_window\.u_(even|odd)\.}
set buffer_pattern {u_decoder\.g_buffer\[(\d+)\]\.}
set decoder_pattern {u_decoder.*}
set pin_hor_layer M4
set pin_ver_layer M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# taps
# Taps spread at 40 um leave every cell centre within 20 um of one, inside
# the 30 um that the kit allows.
set tap_master TAPCELL_ASAP7_75t_R
set tap_reach 30.0
set tap_pitch 40.0

# power grid
# The budget and the geometry are derived in the physical plan (Power grid).
# Bumps of each net sit on a 36 um grid in seven columns over the die's
# width, VSS 18 um north of VDD, each landing a 12 um pad on the M9 straps
# of its net beneath it.
set bump_pitch 36.0
set bump_pad 12.0
set vdd_bump_origin {9.2 11.0}
set vss_bump_offset {0.0 18.0}
set bump_columns 7
set bump_rows 4
set rail_width 0.018
# M8 over every rail of its own net ties the M9 straps together. Its gap of
# 0.05 um to the next strap keeps to the narrow-metal spacing.
set m8_strap_width 0.22
# M9 at 36/7 um a net, VDD straps centred on the bump columns, puts three
# whole VDD straps under a VDD pad and two whole VSS straps under a VSS
# pad. 1.56 um straps leave 1.01 um between the nets, above the 1.0 um that
# wide M9 needs.
set m9_strap_width 1.56
set m9_strap_pitch [expr {$bump_pitch / 7}]
# cuts of the stacks from the rails, per level
set rail_stack_columns 3
# The layout rules allow M7 at most 0.64 um across, so the M7 pads of the
# register files' stacks are cut into pieces of five cuts or fewer.
set m7_pad_width 0.64
set m7_pad_cuts 5
# M8 over each register file, between its supply stripes (0.768 um apart)
set register_file_m8_width 0.3

# scan
set scan_en_port scan_en
set scan_chains 16
set cfg_chain 15
set scan_exclude {u_reset.*}
set sync_first_stage {*u_*_sync.meta*}

# spares
set spare_pitch 25.0
set spare_gates {AO22x1 NAND2x1 NOR2x1 INVx1 XOR2x1 AOI22x1 OAI22x1}
set spare_flop SDFHx1
set spare_vt L
# The respin takes about 0.03% of the cell area, and at least 2% must remain
# after it.
set spare_share 0.0225

# placement
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.68
set place_seed 1
# register and kept gate that A1 joins, set together after global placement
set respin_neighbours {
    {u_decoder.u_readout.degree\[4\]*} u_decoder.u_readout.u_correctable_gate.u_and
}

# stages after placement
# LAYOUT_BUILD runs them on a copy of the placed database in another folder.
if {[info exists ::env(LAYOUT_BUILD)]} {
    set build $::env(LAYOUT_BUILD)
}
set typical_libs {}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend typical_libs $build/lib/${group}_${vt}_TT.lib
        lappend fast_libs $build/lib/${group}_${vt}_FF.lib
    }
}
# The register files have a typical view only, which the constraints derate
# for each corner.
lappend typical_libs build/synth/lib/fakeregfile_32x46.lib build/synth/lib/fakeregfile_64x64.lib
lappend fast_libs build/synth/lib/fakeregfile_32x46.lib build/synth/lib/fakeregfile_64x64.lib
set rcx_rules $platform/rcx_patterns.rules
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# clock tree
set clock_max_insertion 380
set clock_max_skew 60
set clock_gate_cells ICG*
set macro_clock_pins {wclk rclk}
set clock_estimate_layer M5
set trunk_layers M6-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_max_skew 40
# the fast role's early derate of the register files in the constraints
set macro_fast_early 0.71

# timing repair after the tree
# Hold at the top read 4 to 6 ps worse than in the block alone, so the block
# keeps 5 ps in hand once routed.
set hold_margin 5

# global routing
set route_adjustment 0.25
set route_setup_allowance 5

# fill
# every Vt needs its own filler, whose implant matches the cells beside it
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
