# Shared steps of the layout stages. Each stage script sources the block's
# setup.tcl first; the environment gives BUILD_DIR and SDC_FILES.

# Every corner's Liberty is read once; each timing scene then names the files
# of its own corner.
proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs cell_libs macro_libs
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    set read {}
    foreach corner {slow fast} {
        foreach lib [concat $cell_libs($corner) $macro_libs($corner)] {
            if {$lib ni $read} {
                read_liberty $lib
                lappend read $lib
            }
        }
    }
}

# Modes and their SDC files. A design that lists timing_modes in its setup has
# one SDC per mode beside the first file of SDC_FILES; otherwise SDC_FILES is
# the one mode func.
proc mode_constraints {} {
    global timing_modes
    if {![info exists timing_modes]} {
        return [list func $::env(SDC_FILES)]
    }
    set sdc_dir [file dirname [lindex $::env(SDC_FILES) 0]]
    set found {}
    foreach mode $timing_modes {
        lappend found $mode [list $sdc_dir/$mode.sdc]
    }
    return $found
}

# Every mode is timed at the slow corner for setup and hold and at the fast
# corner for hold. The scenes are made before the constraints are read, so
# that the port budgets find the tree in each of them.
proc define_timing_scenes {} {
    global cell_libs macro_libs timing_scenes
    set timing_scenes {}
    set modes [dict keys [mode_constraints]]
    foreach mode $modes {
        set_mode $mode
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $cell_libs($corner) $macro_libs($corner)]
            lappend timing_scenes ${mode}_$corner
        }
    }
    set_mode [lindex $modes 0]
}

# Messages of the SDC reader are caught in a report. Any of them, such as a
# name that matches nothing, stops the stage. The note that a mode has several
# scenes comes from the port budgets of every mode and is left out.
proc read_constraints {} {
    global rc_script timing_scenes
    if {![info exists timing_scenes]} {
        define_timing_scenes
    }
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    set messages $reports/sdc_messages.log
    sta::redirect_file_begin $messages
    foreach {mode files} [mode_constraints] {
        foreach sdc $files {
            read_sdc -mode $mode $sdc
        }
    }
    sta::redirect_file_end
    set channel [open $messages]
    set text {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && ![string match {*STA-1556*} $line]} {
            lappend text $line
        }
    }
    close $channel
    if {[llength $text]} {
        puts [join $text \n]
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

# The summary gives each scene's worst negative slack and its total, 0 where
# nothing fails, and the worst slack of every path group.
proc report_stage {stage} {
    global timing_scenes
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        > $reports/$stage.hold.rpt
    set channel [open $reports/$stage.summary.rpt w]
    puts $channel [format "%-14s %10s %12s %10s %12s" scene wns_ps tns_ps whs_ps ths_ps]
    foreach name $timing_scenes {
        set scene [sta::find_scene $name]
        set values {}
        foreach side {max min} {
            lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12 + 0.0}]
            lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12 + 0.0}]
        }
        puts $channel [format "%-14s %10.1f %12.1f %10.1f %12.1f" $name {*}$values]
    }
    foreach name $timing_scenes {
        foreach side {max min} {
            puts $channel "\n$name, [expr {$side eq "max" ? "setup" : "hold"}]"
            with_output_to_variable text {report_checks -path_delay $side -scenes $name -format slack_only}
            puts $channel [string trim $text]
        }
    }
    close $channel
    report_design_area >> $reports/$stage.summary.rpt
}

# CLOCK ARRIVALS
# The latency of a pin's active edge at one scene, midway between early and
# late, as the sign-off port budgets take it.
proc clock_pin_latency {pin scene clock edge} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    set side [expr {$edge eq "rise" ? "r" : "f"}]
    set period [get_property [get_clocks $clock] period]
    set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    # A scene where the pin sees no edge of the clock prints a dash instead.
    if {[regexp "\\($clock $mark\\)\[^\\n\]* $side (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
        return [expr {($early + $late) / 2.0 - $offset}]
    }
    return ""
}

# For each clock and scene: the spread and mean of the register latencies, the
# registers on the budgeted ports against that mean, and the macro clock pins
# that the clock reaches.
proc report_clock_arrivals {path scenes port_patterns macro_clock_pins} {
    set block [ord::get_db_block]
    set port_cells {}
    foreach pattern $port_patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanout -from $port -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $pins {
                if {[get_property $pin is_port]} {
                    continue
                }
                dict set port_cells [get_full_name [get_property $pin instance]] 1
            }
        }
    }
    set channel [open $path w]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach scene $scenes {
            set latencies {}
            set macro_lines {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set inst [get_property $pin instance]
                set cell [get_property $inst ref_name]
                set edge [expr {[regexp {^(SDFL|DFFL|DLL)} $cell] ? "fall" : "rise"}]
                set latency [clock_pin_latency [get_full_name $pin] $scene $clock_name $edge]
                if {$latency eq ""} {
                    continue
                }
                if {![[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
                    lappend latencies [list [get_full_name $inst] $latency]
                }
            }
            foreach pin [get_pins $macro_clock_pins] {
                set latency [clock_pin_latency [get_full_name $pin] $scene $clock_name rise]
                if {$latency ne ""} {
                    lappend macro_lines [list [get_full_name $pin] $latency]
                }
            }
            if {![llength $latencies]} {
                continue
            }
            set values [lmap item $latencies {lindex $item 1}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set worst_port 0.0
            set worst_name "-"
            set port_count 0
            foreach item $latencies {
                lassign $item name latency
                if {[dict exists $port_cells $name]} {
                    incr port_count
                    if {abs($latency - $mean) > abs($worst_port)} {
                        set worst_port [expr {$latency - $mean}]
                        set worst_name $name
                    }
                }
            }
            puts $channel [format "%-8s %-14s registers %5d  latency %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" \
                $clock_name $scene [llength $values] [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values] $mean \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
            puts $channel [format "%-8s %-14s port registers %5d, farthest from the mean %+6.1f ps (%s)" \
                $clock_name $scene $port_count $worst_port $worst_name]
            foreach item $macro_lines {
                lassign $item name latency
                puts $channel [format "%-8s %-14s macro %-30s %6.1f ps, %+6.1f from the mean" \
                    $clock_name $scene $name $latency [expr {$latency - $mean}]]
            }
        }
    }
    close $channel
}

# DETAILED ROUTE
# Markers that the router leaves are knots of a few nets at a crowded pin
# edge, which another call on the same wires does not open. The signal nets
# within 2 um of each marker are taken up and routed again, for at most three
# rounds.
proc detailed_route_clean {report} {
    global top_routing_layer
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round(2.0 * $dbu)}]
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
    for {set round 0} {$round < 3} {incr round} {
        set channel [open $report]
        set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $channel]]
        close $channel
        if {![llength $boxes]} {
            break
        }
        set nets {}
        foreach {match x0 y0 x1 y1} $boxes {
            set x0 [expr {round($x0 * $dbu) - $reach}]
            set y0 [expr {round($y0 * $dbu) - $reach}]
            set x1 [expr {round($x1 * $dbu) + $reach}]
            set y1 [expr {round($y1 * $dbu) + $reach}]
            foreach net [$block getNets] {
                if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || $net in $nets} {
                    continue
                }
                set box [[$net getWire] getBBox]
                if {$box ne "NULL" && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend nets $net
                }
            }
        }
        puts "route: round [expr {$round + 1}], [expr {[llength $boxes] / 5}] markers, [llength $nets] nets routed again"
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
    }
}

# CONSENSUS MUXES
# Synthesis builds some two-way muxes as an OA222 with a consensus term,
# (~s | p) & (s | q) & (p | q), whose third term changes no value but keeps
# the unselected input on the output's cone whatever the select. For the
# register files' write-clock mux that put both clocks on every write pin, and
# for the receive reset's test bypass it let the raw reset reach the write
# enable, so the crossing check saw clocks and resets that no mode passes.
# Each such cell becomes an AO22 of the same function, (p & ~s) | (q & s). A
# cell is rebuilt only where its selects are complements through one inverter
# and its third term joins exactly its two data inputs.
proc rebuild_consensus_muxes {} {
    global primary_vt
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster AO22x2_ASAP7_75t_$primary_vt]
    set rebuilt 0
    foreach inst [$block getInsts] {
        if {![string match OA222* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin {A1 A2 B1 B2 C1 C2 Y} {
            set net($pin) [[$inst findITerm $pin] getNet]
        }
        set joined [list $net(C1) $net(C2)]
        set form 1
        foreach group {A B} {
            if {[lsearch $joined $net(${group}2)] >= 0 && [lsearch $joined $net(${group}1)] < 0} {
                set data($group) $net(${group}2)
                set select($group) $net(${group}1)
            } elseif {[lsearch $joined $net(${group}1)] >= 0 && [lsearch $joined $net(${group}2)] < 0} {
                set data($group) $net(${group}1)
                set select($group) $net(${group}2)
            } else {
                set form 0
            }
        }
        if {!$form || [lsort [list $data(A) $data(B)]] ne [lsort $joined] || $data(A) eq $data(B)} {
            continue
        }
        set complement 0
        foreach {one other} [list $select(A) $select(B) $select(B) $select(A)] {
            foreach iterm [$one getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match INV* [[$driver getMaster] getName]] &&
                    [[$driver findITerm A] getNet] eq $other} {
                    set complement 1
                }
            }
        }
        if {!$complement} {
            continue
        }
        # (a | p) & (b | q) & (p | q) with a = ~b equals (p & b) | (q & a)
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name]
        [$new findITerm A1] connect $data(A)
        [$new findITerm A2] connect $select(B)
        [$new findITerm B1] connect $data(B)
        [$new findITerm B2] connect $select(A)
        [$new findITerm Y] connect $net(Y)
        puts "floorplan: consensus mux $name rebuilt as [$master getName]"
        incr rebuilt
    }
    incr rebuilt [rebuild_split_consensus_muxes $master]
    return $rebuilt
}

# The same mux also comes as an AO21 fed by an OA21, (p & ~s) | ((s | p) & q),
# where the OA21 carries the consensus term p & q. The AO21 becomes an AO22,
# (p & ~s) | (q & s), and the OA21 goes if the AO21 was its only load.
proc complement_of {one other} {
    foreach {a b} [list $one $other $other $one] {
        foreach iterm [$a getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match INV* [[$driver getMaster] getName]] &&
                [[$driver findITerm A] getNet] eq $b} {
                return 1
            }
        }
    }
    return 0
}

proc rebuild_split_consensus_muxes {master} {
    set block [ord::get_db_block]
    set rebuilt 0
    foreach inst [$block getInsts] {
        if {![string match AO21x* [[$inst getMaster] getName]]} {
            continue
        }
        set term [[$inst findITerm B] getNet]
        if {$term eq "NULL" || [llength [$term getITerms]] != 2} {
            continue
        }
        set feeder ""
        foreach iterm [$term getITerms] {
            if {[$iterm isOutputSignal] && [string match OA21x* [[[$iterm getInst] getMaster] getName]]} {
                set feeder [$iterm getInst]
            }
        }
        if {$feeder eq ""} {
            continue
        }
        set outer [list [[$inst findITerm A1] getNet] [[$inst findITerm A2] getNet]]
        set inner [list [[$feeder findITerm A1] getNet] [[$feeder findITerm A2] getNet]]
        set q [[$feeder findITerm B] getNet]
        set found 0
        foreach p $outer not_s [lreverse $outer] {
            foreach p_inner $inner s [lreverse $inner] {
                if {!$found && $p eq $p_inner && $p ne $s && [complement_of $not_s $s]} {
                    set found 1
                    set data $p
                    set select_low $not_s
                    set select_high $s
                }
            }
        }
        if {!$found} {
            continue
        }
        set name [$inst getName]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $term
        set new [odb::dbInst_create $block $master $name]
        [$new findITerm A1] connect $data
        [$new findITerm A2] connect $select_low
        [$new findITerm B1] connect $q
        [$new findITerm B2] connect $select_high
        [$new findITerm Y] connect $output
        puts "floorplan: consensus mux $name rebuilt as [$master getName]"
        incr rebuilt
    }
    return $rebuilt
}
