# The level's own setup, with the partition's GDS taken from PARTITION_GDS
source $::env(LEVEL_SETUP)
set cell_gds [lmap file $cell_gds {
    expr {[file tail [file dirname $file]] eq "rx_module" ? [file normalize $::env(PARTITION_GDS)] : $file}
}]
