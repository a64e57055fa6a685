source $::env(SETUP_TCL)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Only the macros and the spares are drawn, with no wiring
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# About 900 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] / 900.0}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
