set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set signoff_dir $root/build/signoff
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
}
set report_dir $root/build/flat_timing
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
# those sessions and gathers their summaries.
if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    set lines {}
    foreach mode $modes {
        foreach corner {slow fast} {
            set log $report_dir/${mode}_$corner.log
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            if {[catch {exec [info nameofexecutable] -no_splash -exit $script > $log 2>@1}]} {
                puts "flat timing: $mode $corner failed, see $log"
                set failed 1
                continue
            }
            set channel [open $report_dir/${mode}_$corner.summary]
            lappend lines [string trim [read $channel]]
            close $channel
        }
    }
    set summary [open $report_dir/summary.rpt w]
    puts $summary [format "%-8s %-6s %10s %12s %10s %12s" mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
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
set partition_netlist [need $signoff_dir/rx_module/layout/final.v]
set top_netlist [need $signoff_dir/rxdk_top/layout/final.v]
set partition_spef [need $signoff_dir/rx_module/parasitics/$corner_suffix($corner).spef]
set top_spef [need $signoff_dir/rxdk_top/parasitics/$corner_suffix($corner).spef]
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
# the mean arrival at the registers. Flat, that mean takes in the partitions'
# registers too, and the PHY budgets then count from the mean arrival of each
# rx_clk_k instead of the port edge.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# REPORTS
set name ${mode}_$corner
set values {}
foreach side {max min} {
    lappend values [sta::worst_slack -$side] [sta::total_negative_slack -$side]
}
if {$corner eq "fast"} {
    lset values 0 NaN
    lset values 1 NaN
}
set channel [open $report_dir/$name.summary w]
puts $channel [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner {*}$values]
close $channel
if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/$name.setup.rpt
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/$name.hold.rpt
report_clock_skew > $report_dir/$name.skew.rpt
