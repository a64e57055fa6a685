set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set signoff_dir $root/build/signoff
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
}
# Sign-off runs of the two levels, by run name
set partition_run rx_module
if {[info exists ::env(FLAT_PARTITION_RUN)]} {
    set partition_run $::env(FLAT_PARTITION_RUN)
}
set top_run rxdk_top
if {[info exists ::env(FLAT_TOP_RUN)]} {
    set top_run $::env(FLAT_TOP_RUN)
}
set report_dir $root/build/flat_timing
if {[info exists ::env(FLAT_DIR)]} {
    set report_dir [file normalize $::env(FLAT_DIR)]
}
file mkdir $report_dir
set modes {func shift capture mbist}
array set corner_suffix {slow SS fast FF}

# A missing input stops the run, so that no partial result passes for a whole one
proc need {path} {
    if {![file exists $path]} {
        error "flat timing: missing input $path"
    }
    return $path
}

# ONE SESSION FOR EACH MODE AND CORNER
# As in sign-off, each mode and corner is timed in a session of its own: SS
# for setup and hold, FF for hold. Called without FLAT_MODE, the script runs
# those sessions and gathers their summaries; with FLAT_GATHER set, it only
# gathers the summaries of sessions run before. A negative slack fails.
if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    set lines {}
    foreach mode $modes {
        foreach corner {slow fast} {
            set log $report_dir/${mode}_$corner.log
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            if {![info exists ::env(FLAT_GATHER)] &&
                [catch {exec sta -no_init -exit $script > $log 2>@1}]} {
                puts "FAIL flat timing: $mode $corner did not finish, see $log"
                set failed 1
                continue
            }
            if {![file exists $report_dir/${mode}_$corner.summary]} {
                puts "FAIL flat timing: no summary of $mode $corner"
                set failed 1
                continue
            }
            set channel [open $report_dir/${mode}_$corner.summary]
            set line [string trim [read $channel]]
            close $channel
            lappend lines $line
            if {[llength $line] != 8} {
                puts "FAIL flat timing: unreadable summary of $mode $corner"
                set failed 1
                continue
            }
            foreach value [lrange $line 2 end] label {setup setup_tns hold hold_tns across_setup across_hold} {
                if {$value ne "-" && $value < 0} {
                    puts "FAIL flat timing: $mode $corner $label $value ps"
                    set failed 1
                }
            }
        }
    }
    set summary [open $report_dir/summary.rpt w]
    puts $summary [format "%-8s %-6s %10s %12s %10s %12s %12s %12s" mode corner setup_ps setup_tns_ps hold_ps \
        hold_tns_ps across_setup across_hold]
    puts $summary [join $lines \n]
    close $summary
    puts [exec cat $report_dir/summary.rpt]
    if {$failed} {
        exit 1
    }
    return
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# INPUTS
set partition_netlist [need $signoff_dir/$partition_run/layout/final.v]
set top_netlist [need $signoff_dir/$top_run/layout/final.v]
set partition_spef [need $signoff_dir/$partition_run/parasitics/$corner_suffix($corner).spef]
set top_spef [need $signoff_dir/$top_run/parasitics/$corner_suffix($corner).spef]
set sdc [need $root/sdc/rxdk_top/$mode.sdc]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_suffix($corner)_nldm_*.lib*]
    }
}
lappend libs [need $lib_dir/fakeram7_64x256.lib] [need $lib_dir/fakeregfile_128x64.lib]

# DESIGN
# Liberty's output-port timing groups are noise here
suppress_msg 1212
# The partition's netlist is read first, so that the top links rx_module to
# its gates and not to a timing model.
foreach lib $libs {
    read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design rxdk_top

# PARASITICS
# The top's own nets, then each partition's nets under its instance
read_spef $top_spef
foreach instance {u_module_0 u_module_1 u_module_2 u_module_3} {
    read_spef -path $instance $partition_spef
}

# CONSTRAINTS
# The top's SDC, read as after the tree, so that its port budgets count from
# the mean arrival at the registers. Flat, that mean would take in the
# partitions' registers on rx_clk_k, which the top alone never sees, so the
# PHY budgets are set again from the rx_clk_k edge at the port, as the top
# counts them (review row R19). The partitions' own exceptions are not read,
# apart from those of the memory BIST handover below, so any other crossing
# inside a partition is timed here as a plain path; each partition's run
# bounds them.
set ::clock_tree_built 1
read_sdc $sdc
foreach module {0 1 2 3} {
    set phy_inputs [get_ports phy_*_${module}*]
    set_input_delay -clock rx_clk_$module -max 400 $phy_inputs
    set_input_delay -clock rx_clk_$module -min 0 $phy_inputs
}

# Each partition's func and mbist constraints hold its handover's select
# register, whose QN is 1 on the receive side and 0 on the engine's, and its
# constraints bound the handover's request and hold, which cross between
# core_clk and the partition's receive clock inside it.
set selects [get_pins {u_module_*/bist_select*/QN}]
if {$mode eq "func"} {
    set_case_analysis 1 $selects
} elseif {$mode eq "mbist"} {
    set_case_analysis 0 $selects
}
foreach instance {u_module_0 u_module_1 u_module_2 u_module_3} {
    set request_path [list -from [get_cells $instance/hold_request*] -to [get_pins $instance/u_hold_sync/stage_1*/D]]
    set hold_path [list -from [get_cells $instance/u_hold_sync/stage_2*] \
        -to [get_pins $instance/u_hold_acknowledge_sync/stage_1*/D]]
    set_max_delay 1000 -ignore_clock_latency {*}$request_path
    set_max_delay 1000 -ignore_clock_latency {*}$hold_path
    set_false_path -hold {*}$request_path
    set_false_path -hold {*}$hold_path
}

# The partitions' own constraints stop, at the register files' write clocks,
# the clock that the write-clock multiplexer's select leaves out (core_clk
# outside mbist, the receive clock in mbist); the same stop holds here at
# each partition's register files.
set write_clocks [get_pins {u_module_*/u_ram_*/u_macro/wclk}]
if {$mode eq "mbist"} {
    set stopped [get_clocks {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3}]
} else {
    set stopped [get_clocks core_clk]
}
set_sense -type clock -stop_propagation -clocks $stopped $write_clocks
set_propagated_clock [all_clocks]

# REPORTS
set name ${mode}_$corner
set values {}
foreach side {max min} {
    lappend values [sta::worst_slack -$side] [sta::total_negative_slack -$side]
}

# Paths across the partitions' pins, which neither level times alone
set boundary [get_pins -of_objects [get_cells {u_module_0 u_module_1 u_module_2 u_module_3}]]
foreach side {max min} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
    lappend values [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
}

# Setup is judged at the slow corner alone
if {$corner eq "fast"} {
    foreach index {0 1 4} {
        lset values $index -
    }
}
set fields [lmap value $values {expr {$value eq "-" ? "-" : [format %.1f $value]}}]
set channel [open $report_dir/$name.summary w]
puts $channel [format "%-8s %-6s %10s %12s %10s %12s %12s %12s" $mode $corner {*}$fields]
close $channel
if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/$name.setup.rpt
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/$name.hold.rpt
report_clock_skew > $report_dir/$name.skew.rpt

if {$corner eq "slow"} {
    report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded \
        > $report_dir/$name.boundary_setup.rpt
}
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded \
    > $report_dir/$name.boundary_hold.rpt
