# Hand-off views of a finished block: its LEF abstract, or the Liberty timing
# model of one corner. The environment carries SETUP_TCL, VIEW (lef or a
# corner name), DATABASE, SPEF, VIEW_SDC and OUTPUT.
source $::env(SETUP_TCL)
set view $::env(VIEW)
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}

if {$view eq "lef"} {
    read_db $::env(DATABASE)
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
} else {
    # One corner a session: with several corners loaded, every view takes the
    # slow corner's clock-to-output.
    foreach lib [concat $cell_libs($view) $macro_libs($view)] {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)

    # The constraints are the functional ones without set_driving_cell, whose
    # cell would be counted into every arc of the model; the top drives these
    # pins with cells of its own.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design_name}_$view -cell_name $design_name $::env(OUTPUT)
}
