source $::env(SETUP_TCL)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# The rails and the supply straps would cover the cells, so they are hidden
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
# About 1000 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] / 1000.0}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
