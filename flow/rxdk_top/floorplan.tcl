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

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_nearest {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Instances of one master, ordered by the index at the end of their names.
proc instances_by_index {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name &&
            [regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count instances of $master_name, found [llength $found]"
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc master_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# BLOCKS
set partitions [instances_by_index rx_module {^u_module_(\d+)$} 4]
set rams [instances_by_index fakeram7_64x256 {^u_capture_ram_(\d+)\W} 8]
lassign [master_size [lindex $partitions 0]] partition_width partition_height
lassign [master_size [lindex $rams 0]] ram_width ram_height

# OUTLINE
# West to east: a margin, the four partitions 5 um apart and a margin. South
# to north: the strip of PHY input buffers, the partitions, the band of the
# output register, the capture macros and the strip of output buffers.
# Partition origins sit on a 0.144 um grid, where the M3 and M5 tracks of
# both levels coincide, so the partitions' pins fall on the top's tracks.
set track_grid 0.144
set partition_gap 5.0
set edge_margin 5.5
set south_strip 4.0
# The band's 20 rows give each slice about 520 um2, of which its 512 flops,
# output inverters and load multiplexers take about 270.
set slice_band [expr {1.0 + 20 * $row_height + 1.0}]
set north_strip [expr {1.0 + 4.0}]

set die_width [snap_up [expr {2 * $edge_margin + 4 * $partition_width + 3 * $partition_gap}] \
    [expr {8 * $site_width}]]
set partition_y [snap_up $south_strip [expr {2 * $row_height}]]
set die_height [snap_up [expr {$partition_y + $partition_height + $slice_band + $ram_height + $north_strip}] \
    [expr {2 * $row_height}]]
puts [format "floorplan: outline %.3f x %.3f um, partitions %.3f x %.3f um" \
    $die_width $die_height $partition_width $partition_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height" -site $site_name
source $tracks_script

# PARTITIONS
# All four in R0, so that each has its lanes on the south edge.
set partition_pitch [snap_up [expr {$partition_width + $partition_gap}] $track_grid]
set partition_x0 [snap_nearest $edge_margin $track_grid]
set partition_x {}
for {set k 0} {$k < 4} {incr k} {
    set x [expr {$partition_x0 + $k * $partition_pitch}]
    place_macro -macro_name [[lindex $partitions $k] getName] -location "$x $partition_y" -orientation R0 -exact
    lappend partition_x $x
}
for {set k 1} {$k < 4} {incr k} {
    set gap [expr {[lindex $partition_x $k] - [lindex $partition_x [expr {$k - 1}]] - $partition_width}]
    puts [format "floorplan: channel between u_module_%d and u_module_%d %.3f um" [expr {$k - 1}] $k $gap]
}

# PIN EDGE OF THE PARTITIONS
# The partitions' north pins stand on every M3 and M5 track in places. Wires
# that turn on M4 or M6 right at the edge, or drop onto an M5 pin from M6,
# broke end-of-line and spacing rules against each other and against the
# partition: 349 markers were left there. So M2, M4 and M6 are kept free for
# 0.5 um above each partition, and the wires leave the pins straight on the
# pins' own layers before they turn.
set pin_edge_keepout 0.5
foreach partition $partitions {
    set box [$partition getBBox]
    foreach layer_name {M2 M4 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] [$box xMin] [$box yMax] \
            [$box xMax] [expr {[$box yMax] + round($pin_edge_keepout * $dbu)}]
    }
}

# CAPTURE MACROS
# Macros 2k and 2k+1 store slice k, so their pair stands centred over
# partition k, under the north strip. The left macro is mirrored (MY) so that
# both pin edges face the shared channel, and the bottom lies on the M4 pitch
# so that the pins fall on tracks. The macro's 256 read-data pins take every
# M4 track of its lowest 12.3 um, so the channel must take 512 read-data
# escapes and the write data beside them: with about 64 vertical tracks per um
# on M3, M5 and M7, 20 um leaves a quarter free, where 12 um overflowed.
set ram_channel 20.0
set ram_y [snap_down [expr {$die_height - $north_strip - $ram_height}] 0.048]
set pair_width [expr {2 * $ram_width + $ram_channel}]
for {set k 0} {$k < 4} {incr k} {
    set centre [expr {[lindex $partition_x $k] + $partition_width / 2.0}]
    set left_x [snap_nearest [expr {$centre - $pair_width / 2.0}] $track_grid]
    set right_x [expr {$left_x + $ram_width + $ram_channel}]
    place_macro -macro_name [[lindex $rams [expr {2 * $k}]] getName] -location "$left_x $ram_y" -orientation MY -exact
    place_macro -macro_name [[lindex $rams [expr {2 * $k + 1}]] getName] -location "$right_x $ram_y" -orientation R0 -exact
}
foreach inst [concat $partitions $rams] {
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: output-register band %.3f to %.3f um, capture macros %.3f to %.3f um" \
    [expr {$partition_y + $partition_height}] $ram_y $ram_y [expr {$ram_y + $ram_height}]]

# CHANNELS BESIDE THE PARTITIONS
# No signal runs between partitions below the output-register band, so the
# channels beside them keep no rows. The placer would otherwise fill the
# middle channel with the central controllers, far from their pins. The rows
# are cut ahead of the taps, which then see only the rows that stay.
proc cut_rows_across {x0 x1 y0 y1} {
    global dbu
    set block [ord::get_db_block]
    set cut [expr {round($x0 * $dbu)}]
    set resume [expr {round($x1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu) ||
            [$box xMax] <= $cut || [$box xMin] >= $resume} {
            continue
        }
        set site [$row getSite]
        set site_step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($cut - $row_x0) / $site_step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_step
        }
        set east_x [expr {$row_x0 + int(ceil(double($resume - $row_x0) / $site_step)) * $site_step}]
        set east_sites [expr {($row_x1 - $east_x) / $site_step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_step
        }
    }
}

set partition_top [expr {$partition_y + $partition_height}]
set channel_edges [list 0.0]
foreach x $partition_x {
    lappend channel_edges $x [expr {$x + $partition_width}]
}
lappend channel_edges $die_width
foreach {x0 x1} $channel_edges {
    cut_rows_across $x0 $x1 $partition_y $partition_top
}

# ROWS AND TAPS
# Rows keep a halo of 1 um from every block. The stock tap rule can leave a
# short row piece without a tap, as in the capture channels, so each row
# piece without one gets a tap at its west end.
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
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        set tap [odb::dbInst_create $block $tap_master CHANNEL_TAP_$channel_taps]
        $tap setLocationOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
        incr channel_taps
    }
}
puts "floorplan: $channel_taps taps added in rows without one"

# PINS FACING THE PARTITIONS
# A top port that feeds or is fed by one partition pin takes that pin's layer
# and x position on the facing die edge, so the lanes enter under their
# partition in its own order and each flit bit leaves straight above the
# read-data pin that feeds it.
proc mirror_partition_pin {port partition pin edge} {
    global die_height
    set iterm [$partition findITerm $pin]
    if {$iterm eq "NULL"} {
        error "floorplan: [$partition getName] has no pin $pin"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    # Sizes are made a whole number of grid steps on each side of the centre,
    # or the rounded centre puts an odd-sized pin 1 nm outside the die.
    set width_dbu [expr {[$shape xMax] - [$shape xMin]}]
    set length_dbu [expr {[$shape yMax] - [$shape yMin]}]
    set width [expr {double($width_dbu + $width_dbu % 2) / $dbu}]
    set length [expr {double($length_dbu + $length_dbu % 2) / $dbu}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$edge eq "bottom" ? $length / 2.0 : $die_height - $length / 2.0}]
    place_pin -pin_name $port -layer $layer -location "$x $y" -pin_size "$width $length"
}

for {set k 0} {$k < 4} {incr k} {
    set partition [lindex $partitions $k]
    for {set bit 0} {$bit < 512} {incr bit} {
        mirror_partition_pin "phy_data_$k\[$bit\]" $partition "phy_data\[$bit\]" bottom
        mirror_partition_pin "flit_data\[[expr {512 * $k + $bit}]\]" $partition "rd_data\[$bit\]" top
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        mirror_partition_pin "phy_valid_$k\[$bit\]" $partition "phy_valid\[$bit\]" bottom
    }
    mirror_partition_pin rx_clk_$k $partition rx_clk bottom
    mirror_partition_pin rx_rst_n_$k $partition rx_rst_n bottom
}

# OTHER PINS
# The core clock and reset enter at the north centre, with the configuration
# ports and flit_valid beside them. TAP and test pins use the west edge above
# the partitions. The TAP itself stays by the MBIST controller in the middle:
# its 41 result bits must cross within one core period, while its own pins
# have 10 ns.
set centre_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
    -region [format "top:%.3f-%.3f" [expr {$centre_x - 0.5}] [expr {$centre_x + 0.5}]]
set config_pins {cfg_in_valid cfg_in_ready cfg_out_valid cfg_out_ready flit_valid}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend config_pins "cfg_in_data\[$bit\]" "cfg_out_data\[$bit\]"
}
set_io_pin_constraint -pin_names $config_pins \
    -region [format "top:%.3f-%.3f" [expr {$centre_x - 20.0}] [expr {$centre_x + 20.0}]]
set test_pins {tck tms tdi tdo trst_n scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $test_pins -region [format "left:%.3f-%.3f" $partition_top [expr {$die_height - 5.0}]]
set_io_pin_constraint -pin_names $test_pins -group -order

# The M5 supply straps reach the north and south edges, with their via
# stacks down to the edge rails on M3 and M4, so no pin of the north edge may
# stand within 0.1 um of a strap pair. They stand 2.7 um apart, as in the
# partition: at 5.4 um a clock buffer in the output slice band lay 2.7 um of
# thin M1 and M2 rail from the nearest strap, and the rails and their via
# stacks made over a third of the top's worst drop.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set strap_clearance 0.1
set pin_excludes {}
for {set x $m5_strap_offset} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch}]} {
    set x0 [expr {max(0.0, $x - $strap_clearance)}]
    set x1 [expr {min($die_width, $x + 2 * $m5_strap_width + $m5_strap_spacing + $strap_clearance)}]
    lappend pin_excludes -exclude [format "top:%.3f-%.3f" $x0 $x1]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks \
    {*}$pin_excludes

# PORT BUFFERS
# Every switching port gets a buffer: the PHY inputs in the south strip under
# their partition, the flit and configuration outputs in the north strip.
# The scan ports get theirs once the chains are stitched. The placement
# hook takes the buffers of test_mode and scan_en out again, since the design
# repair builds their trees from the ports.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The buffers are left at their ports, off the rows, so they are unplaced
# for global placement to put them in the strips.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus UNPLACED
    }
}

# POWER GRID
# Rails on M1 and M2 and straps on M5 and M6 follow the partition's grid. M7
# straps cross the partitions' M6 supply pins, M8 spreads the current along
# the die, and M9 carries it from the bumps. M7 straps take the widest
# width that the layer's width table allows, 0.544 um, every 2.7 um in turn
# for VDD and VSS. M8 and M9 are thin and may be at most 2 um wide, so both
# carry straps of that width at a 6 um pitch, VDD and VSS in turn: a third of
# each layer per net. With 1.6 um straps, M9 in one pair every 22.5 um and M8
# every 10.8 um, the drop read 3.7% on VDD and 4.7% on VSS.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set bump_pitch 45.0
set bump_edge 15.0
set bump_columns [expr {int(floor(($die_width - 2 * $bump_edge) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - 2 * $bump_edge) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set upper_strap_width 1.96
set upper_strap_pitch 6.0
set upper_strap_spacing [expr {$upper_strap_pitch / 2.0 - $upper_strap_width}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
    -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_core_vdd 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $m7_core_vdd
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 need a wider cut pitch than pdngen chooses: V6 cuts at the
# default pitch break the deck's spacing, and V8 arrays fail the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the partitions, where the top routes almost no signal on M7, four more
# M7 straps join each pair of the core grid in every 5.4 um, so M7 stands
# 0.544 um wide every 0.9 um, VDD and VSS in turn. They carry the partitions'
# current down to their M6 pins. A macro grid measures its stripe offsets from
# its instance, so each partition gets a grid of its own, with offsets that
# put its straps between those of the core grid. Such a grid starts its
# first stripe half a pitch past the offset.
foreach partition $partitions {
    set name [$partition getName]
    set x0 [expr {double([lindex [$partition getOrigin] 0]) / $dbu}]
    define_pdn_grid -name grid_$name -voltage_domains CORE -macro -instances $name
    foreach vdd_position [list [expr {$m7_core_vdd + 1.8}] [expr {$m7_core_vdd + 3.6}]] {
        set offset [expr {fmod(fmod($vdd_position - $x0 - 2.7, 5.4) + 5.4, 5.4)}]
        add_pdn_stripe -grid grid_$name -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $offset
    }
    add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid grid_$name -layers {M7 M8}
}

# Over the capture macros the M5 straps stand at 2.16 um, so that each of the
# macro's horizontal M4 supply stripes is joined at several places per net.
define_pdn_grid -name capture_macros -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid capture_macros -layer M5 -width 0.12 -spacing 0.42 -pitch 2.16 -offset 0.5
add_pdn_connect -grid capture_macros -layers {M4 M5}
add_pdn_connect -grid capture_macros -layers {M5 M6}
pdngen

# BUMPS
# VDD and VSS bumps alternate along rows and columns, VSS on the corners, so
# that VSS, whose drop read the higher, has 17 bumps and VDD 16. Each bump
# feeds every M9 strap of its net that runs wholly under its 16 um pad, and it
# touches each along the whole pad, so it gets feed points every 2 um along
# those straps within the pad. M9 is thin, and one point at the bump's centre
# would force the whole current of the bump through a single spot of a strap.
set pad_size 16.0
set pad_point_step 2.0
set m9_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend m9_straps $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
}
file mkdir $::env(BUILD_DIR)/reports
set bump_file [open $::env(BUILD_DIR)/reports/bumps.toml w]
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
    set sources {}
    for {set row 0} {$row < $bump_rows} {incr row} {
        for {set column 0} {$column < $bump_columns} {incr column} {
            if {(($row + $column) % 2 == 0) != ($net_name eq "VSS")} {
                continue
            }
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            set under_pad {}
            foreach strap [lsort -unique -real [dict get $m9_straps $net_name]] {
                if {abs($strap - $x) + $upper_strap_width / 2.0 <= $pad_size / 2.0} {
                    lappend under_pad $strap
                }
            }
            if {![llength $under_pad]} {
                error "floorplan: no $net_name strap under the bump at $x $y"
            }
            foreach strap $under_pad {
                for {set offset [expr {-$pad_size / 2.0}]} {$offset <= $pad_size / 2.0 + 1e-6} \
                    {set offset [expr {$offset + $pad_point_step}]} {
                    lappend sources [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
            }
        }
    }
    puts $bump_file "sources.$net_name = \[\n    [join $sources ",\n    "]\n\]"
    puts "floorplan: [llength $sources] $net_name feed points"
}
close $bump_file
