# One corner a session: with several corners loaded, every view takes the slow
# clock-to-output.
source $::env(PARTITION_SETUP)
set corner $::env(CORNER)
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
    read_liberty $lib
}
read_db $::env(PARTITION_DB)
read_sdc $::env(PARTITION_SDC)
source $rc_script

# The driving cell of the partition's constraints would be counted into every
# arc of the model, and the top drives these pins with cells of its own.
set_drive 0 [all_inputs]

# Behind a clock tree the arcs take its insertion delay; before one the clock
# is only its wire, and propagating it changes nothing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name rx_module_$corner -cell_name rx_module $::env(OUTPUT)
