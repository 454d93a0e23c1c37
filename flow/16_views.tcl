source flow/settings.tcl

# One corner a session: with several corners loaded, the fast model takes
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
switch -- $corner {
    SS {
        set libs $slow_libs
        set role slow
    }
    TT {
        set libs $typical_libs
        set role typical
    }
    FF {
        set libs $fast_libs
        set role fast
    }
    default {
        error "VIEW_CORNER is $corner, not SS, TT or FF"
    }
}
set suffix [string tolower $corner]
file mkdir $views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(PREVIOUS)

# The constraints choose the register files' derates by this role.
set ::env(SIGNOFF_ROLE) $role
set ::views_without_drivers 1

# constraints for the block's users
# Read before the tree is marked built, so the port budgets name the clock
# alone and no register inside the block.
read_sdc $func_sdc
if {$corner eq "SS"} {
    write_sdc $views/rxdsp.sdc
}

# parasitics
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/rxdsp_$suffix.spef
read_spef $views/rxdsp_$suffix.spef

# timing model
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_clock_latency -clock clk_dsp
report_checks -path_delay max -to [get_ports pcs_*] -format end
write_timing_model -library_name rxdsp_$suffix -cell_name rxdsp $views/rxdsp_$suffix.lib

# abstract and netlist, the same at every corner
if {$corner eq "SS"} {
    # The tool closes every layer that holds a shape. M9 is opened again but for
    # the supply pins, so that the top's straps land on them, and the implants
    # go, since no router reads them. M8 stays closed: every M9 strap has a via
    # stack with pads on it, and straps run there over the register files.
    set closed $views/rxdsp_closed.lef
    write_abstract_lef -bloat_occupied_layers $closed
    set supply_layer M9
    set tech [ord::get_db_tech]
    set source [open $closed]
    set target [open $views/rxdsp.lef w]
    set in_obstruction 0
    set keep 1
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {[[$tech findLayer $layer] getType] eq "ROUTING" && $layer ne $supply_layer}]
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep 1
        }
        if {$keep} {
            puts $target $line
        }
    }
    close $source
    close $target
    file delete $closed

    # Taps and fill have no function, and the netlist leaves them out.
    write_verilog -remove_cells [concat $tap_master $fill_cells] $views/rxdsp.v
}
