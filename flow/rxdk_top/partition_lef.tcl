# The outline, pins and supply pins of rx_module are fixed by its floorplan, so
# the abstract is written from that database.
source $::env(PARTITION_SETUP)
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
read_db $::env(PARTITION_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
