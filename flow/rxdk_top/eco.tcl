# PARASITICS
# The routed wires, extracted with the rules that sign-off uses
set block [ord::get_db_block]
extract_parasitics -ext_model_file $extraction_rules
report_stage eco_before

# STANDING LAYOUT
# Every cell's master, place and nets, to find afterwards what the repair
# touched
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
}

global_route -start_incremental

# HOLD ON THE EXTRACTED WIRES
# The repair below times new and moved cells on estimated wires, and the
# extracted hold at FF came out 20 ps worse than the estimate, and sign-off's
# a few picoseconds worse again at the configuration inputs. So every ending
# whose extracted hold slack at FF is under 6 ps, with setup to spare, gets a
# delay cell in front of it before the repair.
set eco_hold_target 6
set hold_endings {}
foreach scene $timing_scenes {
    if {![string match *_fast $scene]} {
        continue
    }
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_target \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set hold_endings [get_full_name $pin] $pin
    }
}
set delayed 0
unset_dont_use $hold_cells
dict for {name pin} $hold_endings {
    set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $eco_hold_target * 5} {
        continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_$primary_vt -load_pins $pin -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
    incr delayed
}
set_dont_use $dont_use
puts "eco: [dict size $hold_endings] endings under $eco_hold_target ps of hold at FF, $delayed delayed"

# REPAIR
# Setup repair only where setup fails: run on a layout that meets it, the
# repair still resized some 4,500 cells for area, and 20,000 nets were routed
# again for them.
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $dont_use

# Unchanged cells are locked around the legalization, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing $name] &&
        [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on a new, removed, resized or moved cell lose their wires and are
# routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [signal_nets $inst]
    if {![dict exists $standing $name]} {
        lappend touched {*}$nets
        continue
    }
    lassign [dict get $standing $name] master location old_nets
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $old_nets ne $nets} {
        lappend touched {*}$nets {*}$old_nets
    }
    dict unset standing $name
}
dict for {name entry} $standing {
    lappend touched {*}[lindex $entry 2]
}
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# ROUTE
if {$rerouted > 0} {
    detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
}
global_connect
check_placement -verbose
