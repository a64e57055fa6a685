source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
set_thread_count $thread_count

load_stage place
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(BUILD_DIR)/reports/review.rpt w]

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# CELLS AND UTILIZATION
# The top's own cells leave out the partitions, the capture macros and the
# taps. Utilization counts the cells over the rows, which leave out the
# blocks and their halos.
set cell_count 0
set flop_count 0
set cell_area 0.0
set tap_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            incr flop_count
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
puts $report "CELLS AND UTILIZATION"
puts $report [format "die %.3f x %.3f um, %.0f um2" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area]
puts $report [format "top cells %d (flops %d), %.1f um2; taps %.1f um2; blocks %.1f um2" \
    $cell_count $flop_count $cell_area $tap_area $block_area]
puts $report [format "rows %.1f um2, cells and taps over rows %.1f%%" $row_area \
    [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
puts $report [format "cells, taps and blocks over the die %.1f%%" \
    [expr {100.0 * ($cell_area + $tap_area + $block_area) / $die_area}]]

# CHANNELS
# Gaps between neighbouring blocks of one row, west to east, and to the die.
puts $report "\nCHANNELS"
foreach {label pattern} {partitions {^u_module_\d+$} "capture macros" {^u_capture_ram_\d+\W}} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend boxes [list {*}[box_um [$inst getBBox]] [$inst getName]]
        }
    }
    set boxes [lsort -real -index 0 $boxes]
    puts $report [format "%s: west edge to %s %.3f um" $label [lindex $boxes 0 4] \
        [expr {[lindex $boxes 0 0] - $die_x0}]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set west [lindex $boxes [expr {$i - 1}]]
        set east [lindex $boxes $i]
        puts $report [format "%s: %s to %s %.3f um" $label [lindex $west 4] [lindex $east 4] \
            [expr {[lindex $east 0] - [lindex $west 2]}]]
    }
    puts $report [format "%s: %s to east edge %.3f um" $label [lindex $boxes end 4] \
        [expr {$die_x1 - [lindex $boxes end 2]}]]
}

# UNIT POSITIONS
# Mean cell position of each unit, to see whether the placer keeps the
# controllers in the middle of the north region.
puts $report "\nUNIT POSITIONS (mean x, mean y, cells)"
foreach unit {u_release_control u_align_control u_module_sync_0 u_module_sync_1 u_module_sync_2
              u_module_sync_3 u_config u_capture_control u_mbist_engine u_mbist_control u_tap
              u_read_stage_0 u_read_stage_1 u_read_stage_2 u_read_stage_3
              u_output_slice_0 u_output_slice_1 u_output_slice_2 u_output_slice_3} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp "^$unit\\W" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
            set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
            incr count
        }
    }
    if {$count > 0} {
        puts $report [format "%-20s %7.1f %7.1f %6d" $unit [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
}

# TIMING
puts $report "\nTIMING"
foreach {label side} {setup max hold min} {
    puts $report [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" $label \
        [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
close $report

# PHY INPUT PATHS
# The top has no register on a receive clock, so these paths end at the
# partition's pins, checked by the setup and hold arcs of its timing model.
set phy_report $::env(BUILD_DIR)/reports/review_phy.rpt
report_clock_latency -clock {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} > $phy_report
foreach k {0 1 2 3} {
    foreach side {max min} {
        report_checks -path_delay $side -from [get_ports "phy_data_$k* phy_valid_$k*"] \
            -format full_clock_expanded -fields {capacitance slew fanout} >> $phy_report
    }
}
report_checks -path_delay max -to [get_ports flit_data*] -format full_clock_expanded >> $phy_report
report_checks -path_delay max -through [get_pins u_module_*/rd_data*] -format full_clock_expanded >> $phy_report
