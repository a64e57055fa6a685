# Checks that stop a stage: each raises an error, so make and CI fail.

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "check: [llength $macros] macros inside the die, on grid, without overlap"
}

# Every supply pin of every instance is on a supply net of its own kind.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ne "POWER" && $kind ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check: every supply pin connected"
}

proc check_floorplan {} {
    check_macros
    check_supply_pins
}

# Timing constraints: in every mode each endpoint is constrained and every
# object that the constraints name exists. The timer's own check also lists
# endpoints that only a set_max_delay bounds, such as the synchronizers behind
# asynchronous inputs, so an endpoint with a timed path is taken out of its list.
proc check_constraints {report} {
    set modes [dict keys [mode_constraints]]
    set channel [open $report w]
    set open 0
    foreach mode $modes {
        set_mode $mode
        with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Warning:* $name]} {
                continue
            }
            set pins [get_pins -quiet $name]
            if {[llength $pins] == 0} {
                set pins [get_ports -quiet $name]
            }
            if {[llength $pins]} {
                with_output_to_variable path {report_checks -path_delay max -scenes ${mode}_slow -to $pins -format end}
                if {[regexp {\(MET\)|\(VIOLATED\)} $path]} {
                    continue
                }
            }
            puts $channel "$mode: $name"
            incr open
        }
    }
    set_mode [lindex $modes 0]
    close $channel
    if {$open > 0} {
        error "$open unconstrained endpoints, see $report"
    }
    puts "check: no unconstrained endpoint in modes [join $modes {, }]"
}
