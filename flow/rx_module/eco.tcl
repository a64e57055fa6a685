# TIMING ON EXTRACTED WIRES
# The timer takes extracted wires only from a SPEF.
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(BUILD_DIR)/route.spef
read_spef $::env(BUILD_DIR)/route.spef
set failing {}
foreach name $timing_scenes {
    set scene [sta::find_scene $name]
    foreach side {max min} {
        if {[sta::worst_slack_scene $scene $side] < 0.0} {
            lappend failing "$name $side"
        }
    }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
        lappend failing "$count $kind"
    }
}
puts "eco: failing on extracted wires: [expr {[llength $failing] ? [join $failing {, }] : {none}}]"

# REPAIR ROUND
# Only new and resized cells move: every other cell is locked through the
# legalization and freed again after it. The router then takes up the nets
# whose pins changed or moved.
if {[llength $failing]} {
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $dont_use
    repair_design
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    global_route -end_incremental
    detailed_route_clean $reports/eco.drc.rpt
    global_connect
}
