set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# REGISTER FILES
# Found by master, and ordered by the index in u_ram_K: register file K holds
# lanes 2K and 2K+1, so the row follows the lane order from west to east.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {
    regexp {u_ram_(\d+)} [$a getName] -> index_a
    regexp {u_ram_(\d+)} [$b getName] -> index_b
    expr {$index_a - $index_b}
}}} $macros]
if {[llength $macros] != 8} {
    error "floorplan: expected 8 register files, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# OUTLINE WIDTH
# Four pairs of register files, each pair facing one channel with both pin
# edges. The pairs stand back to back, with a narrow gap at the centre for
# core_clk and core_rst_n.
set channel_width 12.0
set centre_gap [expr {20 * $site_width}]
set pair_width [expr {2 * $macro_width + $channel_width}]
set die_width [snap_up [expr {4 * $pair_width + $centre_gap}] $site_width]

# OUTLINE HEIGHT
# The height is sized for the area after the scan swap, the lockup latches, the
# clock tree and repair, so that the routed block stands at the target.
set target_utilization 0.56
set tree_and_repair_share 0.10
set cell_area 0.0
set macro_area 0.0
set swap_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set swap_growth [expr {$swap_growth + [master_area $scan_master] - [master_area $master]}]
        incr flop_count
    }
}
set lockup_area [expr {16 * [master_area [[ord::get_db] findMaster $lockup_cell]]}]
set tap_area_per_row [expr {10 * [master_area [[ord::get_db] findMaster $tap_cell]]}]
set cell_area_after [expr {($cell_area + $swap_growth + $lockup_area) * (1.0 + $tree_and_repair_share)}]
set die_height [expr {$macro_height + 2 * $row_height}]
for {set pass 0} {$pass < 3} {incr pass} {
    set rows [expr {round($die_height / $row_height)}]
    set needed [expr {($cell_area_after + $macro_area + $rows * $tap_area_per_row) / $target_utilization}]
    set die_height [expr {max($die_height, [snap_up [expr {$needed / $die_width}] [expr {2 * $row_height}]])}]
}
puts [format "floorplan: %d flops, cells %.1f um2, after swap, tree and repair %.1f um2, macros %.1f um2" \
    $flop_count $cell_area $cell_area_after $macro_area]
puts [format "floorplan: outline %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height" -site $site_name
source $tracks_script

# EDGE ROWS
# The rows along the south and north edges are taken out, so that they hold no
# cells. A wire into a cell of such a row climbs on M3 right beside the pins,
# and the router could not part two of them from PHY pins on the same track.
set die_top [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] >= $die_top} {
        odb::dbRow_destroy $row
    }
}

# MACRO ROW
# The left file of each pair is mirrored (MY) so that both pin edges face the
# channel. The row touches the north edge; its bottom is put on the M4 track
# pitch so that the pins fall on tracks.
set macro_y [expr {floor(($die_height - $macro_height) / 0.048) * 0.048}]

# A pin column that lies within a few nm of an M5 track gets its via on the
# pin, and the via's M4 enclosure then breaks the spacing to the ends of the
# macro's supply stripes. Each file is moved into the channel, by less than
# one M5 pitch, until its pins lie halfway between two tracks.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set pin_inset [expr {round(0.012 * $dbu)}]
proc between_tracks {pin_x direction} {
    global m5_origin m5_step
    set shift 0
    while {($pin_x + $shift - $m5_origin) % $m5_step != $m5_step / 2} {
        incr shift $direction
    }
    return $shift
}

set channels {}
set macro_width_dbu [$macro_master getWidth]
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_x [expr {round(($pair * $pair_width + ($pair >= 2 ? $centre_gap : 0.0)) * $dbu)}]
    set left [lindex $macros [expr {2 * $pair}]]
    set right [lindex $macros [expr {2 * $pair + 1}]]
    set left_x [expr {$pair_x + [between_tracks [expr {$pair_x + $macro_width_dbu - $pin_inset}] 1]}]
    set right_x [expr {$pair_x + $macro_width_dbu + round($channel_width * $dbu)}]
    set right_x [expr {$right_x + [between_tracks [expr {$right_x + $pin_inset}] -1]}]
    place_macro -macro_name [$left getName] -location "[expr {double($left_x) / $dbu}] $macro_y" \
        -orientation MY -exact
    place_macro -macro_name [$right getName] -location "[expr {double($right_x) / $dbu}] $macro_y" \
        -orientation R0 -exact
    lappend channels [list [expr {double($left_x + $macro_width_dbu) / $dbu}] [expr {double($right_x) / $dbu}]]
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows keep a halo of 1 um from the macros. The stock tap rule leaves the short
# channel rows without a tap, so each row piece that has none gets one at its
# west end.
set macro_halo 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [$box xMin]
    }
}
set channel_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    set covered 0
    if {[dict exists $tapped $row_y]} {
        foreach x [dict get $tapped $row_y] {
            if {$x >= $row_x0 && $x < $row_x1} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        set tap [odb::dbInst_create $block $tap_master CHANNEL_TAP_$channel_taps]
        $tap setLocationOrient [$row getOrient]
        $tap setLocation $row_x0 $row_y
        $tap setPlacementStatus LOCKED
        incr channel_taps
    }
}
puts "floorplan: $channel_taps taps added in rows without one"

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.7 um apart. At 5.4 um the cells at the tops of the
# channels reached a strap over up to 4 um of the thin M1 and M2 rails, and
# VSS dropped 0.8% there against the partition's 0.6%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Over the register files the M5 straps stand at 1.08 um, so that each of the
# macro's horizontal M4 supply stripes is joined at four places per net. The
# offset keeps every strap at least 0.6 um from both edges of a file, where
# its pins lie: a strap over the pin column left the router room for one M5
# access where two neighbouring pins needed one each.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.42 -pitch 2.16 -offset 1.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
pdngen

# PINS
# Lanes enter the south edge in order from west to east, with the valid lane,
# rx_clk and rx_rst_n in the middle. Read data leave the north edge over the
# channel of their pair; the remaining north pins share the channels by the
# units they serve, and the core clock enters at the centre gap. The pins are
# placed after the grid, so that they keep clear of its M5 straps, which run
# to both edges.
set lane_slot [expr {$die_width / 17.0}]
for {set lane 0} {$lane < 16} {incr lane} {
    set slot [expr {$lane < 8 ? $lane : $lane + 1}]
    set bits {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend bits "phy_data\[[expr {32 * $lane + $bit}]\]"
    }
    set x0 [expr {$slot * $lane_slot + 0.5}]
    set x1 [expr {($slot + 1) * $lane_slot - 0.5}]
    set_io_pin_constraint -pin_names $bits -region [format "bottom:%.3f-%.3f" $x0 $x1]
    set_io_pin_constraint -pin_names $bits -group -order
}
set middle_x0 [expr {8 * $lane_slot + 0.5}]
set middle_x1 [expr {9 * $lane_slot - 0.5}]
set centre_x [expr {$die_width / 2.0}]
set valid_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend valid_bits "phy_valid\[$bit\]"
}
set_io_pin_constraint -pin_names $valid_bits -region [format "bottom:%.3f-%.3f" $middle_x0 $middle_x1]
set_io_pin_constraint -pin_names {rx_clk rx_rst_n} \
    -region [format "bottom:%.3f-%.3f" [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]]

proc channel_region {channel} {
    lassign $channel x0 x1
    return [format "top:%.3f-%.3f" [expr {$x0 + 0.5}] [expr {$x1 - 0.5}]]
}
for {set pair 0} {$pair < 4} {incr pair} {
    set bits {}
    for {set bit [expr {128 * $pair}]} {$bit < 128 * ($pair + 1)} {incr bit} {
        lappend bits "rd_data\[$bit\]"
    }
    for {set lane [expr {4 * $pair}]} {$lane < 4 * ($pair + 1)} {incr lane} {
        for {set bit [expr {6 * $lane}]} {$bit < 6 * ($lane + 1)} {incr bit} {
            lappend bits "ctrl_deskew\[$bit\]"
        }
    }
    for {set chain [expr {2 * $pair}]} {$chain < 2 * ($pair + 1)} {incr chain} {
        lappend bits "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set pair_pins($pair) $bits
}
lappend pair_pins(1) rd_en {*}[lmap bit {0 1 2 3 4 5 6} {format "rd_addr\[%d\]" $bit}]
lappend pair_pins(1) bist_mode bist_run bist_done {*}[lmap bit {0 1 2 3 4 5 6 7} {format "bist_fail\[%d\]" $bit}]
lappend pair_pins(1) scan_en test_mode
lappend pair_pins(2) {*}[lmap bit {0 1 2 3 4 5 6 7} {format "wr_ptr_gray\[%d\]" $bit}]
lappend pair_pins(2) status_lock status_lock_lost status_fault status_enabled \
    status_realign_ack status_restarted status_heartbeat
lappend pair_pins(2) ctrl_enable ctrl_realign \
    {*}[lmap bit {0 1 2 3} {format "ctrl_lock_threshold\[%d\]" $bit}] \
    {*}[lmap bit {0 1 2 3} {format "ctrl_loss_threshold\[%d\]" $bit}]
for {set pair 0} {$pair < 4} {incr pair} {
    set_io_pin_constraint -pin_names $pair_pins($pair) -region [channel_region [lindex $channels $pair]]
}
set gap_x0 [lindex [lindex $channels 1] 1]
set gap_x0 [expr {$gap_x0 + $macro_width}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
    -region [format "top:%.3f-%.3f" [expr {$gap_x0 + 0.1}] [expr {$gap_x0 + $centre_gap - 0.1}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks
