# Shared steps of the layout stages. Each stage script sources the block's
# setup.tcl first; the environment gives BUILD_DIR and SDC_FILES.

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs cell_libs macro_libs
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Messages of the SDC reader are caught in a report. Any of them, such as a
# name that matches nothing, stops the stage.
proc read_constraints {} {
    global rc_script
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    set messages $reports/sdc_messages.log
    sta::redirect_file_begin $messages
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    sta::redirect_file_end
    set channel [open $messages]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "the constraints gave messages, see $messages"
    }
    source $rc_script
}

proc load_stage {stage} {
    read_libraries
    read_db $::env(BUILD_DIR)/$stage.odb
    read_constraints
}

# The netlist leaves out taps and fill, which have no function and no Liberty view.
proc save_stage {stage} {
    global tap_cell fill_cells
    set base $::env(BUILD_DIR)/$stage
    write_db $base.odb
    write_def $base.def
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $base.v
}

proc report_stage {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/$stage.hold.rpt
    report_tns > $reports/$stage.summary.rpt
    report_wns >> $reports/$stage.summary.rpt
    report_worst_slack -max >> $reports/$stage.summary.rpt
    report_worst_slack -min >> $reports/$stage.summary.rpt
    report_design_area >> $reports/$stage.summary.rpt
}
