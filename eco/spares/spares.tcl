source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
read_libraries
read_db $::env(START_DB)
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FILL
# The fill goes before the new cells take their sites, and comes back once
# they are placed and routed.
remove_fillers

# SITES FOR THE PLAN
# Centres of the standard cells, the rows, the macros and the free stretches
# of every row, in um
set spare_set {}
set channel [open $::env(SPARE_SET)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] function master count
    lappend spare_set $function $master $count
}
close $channel
set widest 0
set length 0
foreach {function master_name count} $spare_set {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set widest [expr {max($widest, [$master getWidth])}]
    incr length [expr {$count * [$master getWidth]}]
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
set row_by_index {}
foreach row $rows {
    set index [expr {([lindex [$row getOrigin] 1] - $row_y0) / $row_height}]
    dict lappend row_by_index $index $row
}
array set taken {}
set channel [open $reports/spare_sites.txt w]
foreach row $rows {
    set box [$row getBBox]
    puts $channel [format "row %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$master isBlock]} {
        puts $channel [format "macro %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
    } else {
        puts $channel [format "cell %s %.3f %.3f" [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
    set last [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend taken($index) [list [$box xMin] [$box xMax]]
    }
}

proc free_stretches {row taken_list low high} {
    set box [$row getBBox]
    set start [expr {max($low, [$box xMin])}]
    set stop [expr {min($high, [$box xMax])}]
    set free {}
    foreach interval [lsort -integer -index 0 $taken_list] {
        lassign $interval x0 x1
        if {$x1 <= $start} {
            continue
        }
        if {$x0 >= $stop} {
            break
        }
        if {$x0 > $start} {
            lappend free [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
    }
    if {$start < $stop} {
        lappend free [list $start $stop]
    }
    return $free
}

dict for {index row_list} $row_by_index {
    set occupied [expr {[info exists taken($index)] ? $taken($index) : {}}]
    foreach row $row_list {
        set box [$row getBBox]
        foreach stretch [free_stretches $row $occupied [$box xMin] [$box xMax]] {
            lassign $stretch low high
            puts $channel [format "gap %.3f %.3f %.3f" [expr {$low / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {$high / double($dbu)}]]
        }
    }
}
close $channel

# PLAN
exec python3 $::env(SPARE_DIR)/plan.py $reports/spare_sites.txt --distance $::env(SPARE_DISTANCE) \
    --spread $::env(SPARE_SPREAD) --step $::env(SPARE_STEP) --output $reports/spare_clusters.tsv \
    --widest [expr {$widest / double($dbu)}] --length [expr {$length / double($dbu)}] \
    >@ stdout 2>@ stderr

set clusters {}
set channel [open $reports/spare_clusters.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name x y
    lappend clusters $name $x $y
}
close $channel
if {[info exists ::env(SPARE_CLUSTERS)] && [llength $clusters] / 3 != $::env(SPARE_CLUSTERS)} {
    error "spares: the plan gives [expr {[llength $clusters] / 3}] clusters, the configuration derived $::env(SPARE_CLUSTERS)"
}

# GUIDES
global_route -start_incremental

# CLUSTERS
# The inputs of the AND-type gates go to the cluster's tie-high, all others
# to its tie-low, so that both tie cells drive a load.
set high_functions {nand2 and2 aoi22 ao32 ao21}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set spares {}
set cluster_members {}
foreach {name x y} $clusters {
    set high [odb::dbNet_create $block spare_${name}_high]
    set low [odb::dbNet_create $block spare_${name}_low]
    set members {}
    foreach {function master_name count} $spare_set {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst_name [expr {$function in {tiehi tielo} ? "spare_${name}_$function" : "spare_${name}_${function}_$index"}]
            set inst [odb::dbInst_create $block $master $inst_name]
            lappend members $inst
            foreach mterm [$master getMTerms] {
                set kind [$mterm getSigType]
                if {$kind eq "POWER" || $kind eq "GROUND"} {
                    continue
                }
                set iterm [$inst findITerm [$mterm getName]]
                # The tie cells' LEF gives their outputs no direction
                if {$function eq "tiehi"} {
                    $iterm connect $high
                } elseif {$function eq "tielo"} {
                    $iterm connect $low
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [expr {$function in $high_functions ? $high : $low}]
                }
            }
        }
    }

    lappend cluster_members $name $x $y $members
}

# SITES OF THE CLUSTERS
# Each spare takes, largest first, the free site nearest to its cluster's
# centre, so a cluster stays as compact as the free room around its centre
# allows.
foreach {name x y members} $cluster_members {
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set centre_row [expr {($target_y - $row_y0) / $row_height}]
    set order [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $members]
    foreach inst $order {
        set width [[$inst getMaster] getWidth]
        set best {}
        # The search widens only where the rows near the centre are full
        foreach {reach_rows window} [list 8 [expr {round(12.0 * $dbu)}] 20 [expr {round(24.0 * $dbu)}]] {
            for {set index [expr {$centre_row - $reach_rows}]} {$index <= $centre_row + $reach_rows} {incr index} {
                if {![dict exists $row_by_index $index]} {
                    continue
                }
                foreach row [dict get $row_by_index $index] {
                    set site_width [[$row getSite] getWidth]
                    set origin_x [lindex [$row getOrigin] 0]
                    set row_centre [expr {[lindex [$row getOrigin] 1] + $row_height / 2}]
                    set occupied [expr {[info exists taken($index)] ? $taken($index) : {}}]
                    foreach stretch [free_stretches $row $occupied [expr {$target_x - $window}] [expr {$target_x + $window}]] {
                        lassign $stretch low high
                        set low [expr {$origin_x + (($low - $origin_x + $site_width - 1) / $site_width) * $site_width}]
                        if {$high - $low < $width} {
                            continue
                        }
                        set left [expr {$target_x - $width / 2}]
                        set left [expr {$origin_x + round(double($left - $origin_x) / $site_width) * $site_width}]
                        set left [expr {max($low, min($high - $width, $left))}]
                        set left [expr {$origin_x + (($left - $origin_x) / $site_width) * $site_width}]
                        if {$left < $low} {
                            continue
                        }
                        set cost [expr {abs($left + $width / 2 - $target_x) + abs($row_centre - $target_y)}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $index $row $left]
                        }
                    }
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            error "spares: no free site for [$inst getName] near ($x, $y)"
        }
        lassign $best cost index row left
        $inst setOrient [$row getOrient]
        $inst setLocation $left [lindex [$row getOrigin] 1]
        $inst setPlacementStatus PLACED
        lappend taken($index) [list $left [expr {$left + $width}]]
    }
    lappend spares {*}$members
}
puts "spares: [llength $spares] cells in [expr {[llength $clusters] / 3}] clusters"

# The legalizer is run with every 1.0 cell locked, to confirm that the
# spares stand on legal sites.
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# The tie nets are new; the router also takes up the wires that the new
# cells' pins displace.
global_route -end_incremental
detailed_route_clean $reports/spares.drc.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage finish
check_macros
check_supply_pins

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(BUILD_DIR)/finish.spef
read_spef $::env(BUILD_DIR)/finish.spef
report_stage finish
source $::env(FLOW_DIR)/$design_name/clock.tcl
report_clock_arrivals $reports/finish.clocks.rpt {func_slow func_fast mbist_slow mbist_fast} $budget_ports \
    $macro_clock_pins
report_clock_skew > $reports/finish.skew.rpt
report_clock_latency >> $reports/finish.skew.rpt

# SCAN CHAINS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
write_scan_chains $scan_chain_count $clock_ports $reports/scan_chains.tsv
