# PARTITION SEGMENTS
# Top chain k runs from scan_in[k] through chain k of the four partitions and
# then through the top's own segment k to scan_out[k]. The stitcher has joined
# scan_in[k] to the first flop of the top's segment, so the partitions are put
# in between. They are passed from the far end of the die towards that flop,
# so that the hop from the last partition into the top's segment is short.
# Each partition chain ends in its own lockup latch, so no latch is needed
# where the chain leaves a partition.
set block [ord::get_db_block]
set die_centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set spliced {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head ""
    foreach iterm [$in_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set head $iterm
        }
    }
    if {$head eq ""} {
        error "scan: scan_in\[$chain\] reaches no scan flop"
    }
    set order {0 1 2 3}
    if {[lindex [[$head getInst] getLocation] 0] < $die_centre_x} {
        set order {3 2 1 0}
    }
    $head disconnect
    set previous_net $in_net
    foreach k $order {
        set partition [$block findInst u_module_$k]
        set chain_in [$partition findITerm "scan_in\[$chain\]"]
        set tie_net [$chain_in getNet]
        $chain_in disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 &&
            [[lindex [$tie_net getITerms] 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        $chain_in connect $previous_net
        set chain_out [$partition findITerm "scan_out\[$chain\]"]
        set previous_net [$chain_out getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_${chain}_module_$k"]
            $chain_out connect $previous_net
        }
    }
    $head connect $previous_net
    lappend spliced "chain $chain: scan_in\[$chain\], u_module_[lindex $order 0] to u_module_[lindex $order end],\
        [[$head getInst] getName]"
}

# SCAN PORT BUFFERS
# The chains are complete only now, so the scan ports get their buffers here.
set port_buffers 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set net [[$block findBTerm $port] getNet]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -buffer_name scan_port_buffer_$port_buffers -net_name scan_port_net_$port_buffers
        incr port_buffers
    }
}

# HELD TEST INPUTS
# scan_en and test_mode are held by case analysis in every mode, and the
# design repair leaves such nets alone, or buffers them only for fan-out.
# Behind their port buffers they reached the four partitions over 450 um at a
# slew of 1 ns. scan_en has a fan-out of over 3,000, so all its loads move onto
# the port's own net, whose tree the design repair builds (-case_ports).
# test_mode has eight loads across the die, so it gets a chain of its own: one
# buffer for each partition, west to east, each driving its partition's pin
# and the next buffer. Each of them joins the region of its partition's read
# stage below, beside the pins.
proc move_loads {from_net to_net} {
    foreach load [$from_net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $to_net
        }
    }
}

foreach port_name {scan_en test_mode} {
    set port_net [[$block findBTerm $port_name] getNet]
    foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$buffer getMaster] getName]]} {
            set buffered_net [[$buffer findITerm Y] getNet]
            move_loads $buffered_net $port_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffered_net
        }
    }
}

set test_mode_net [[$block findBTerm test_mode] getNet]
set top_loads {}
foreach iterm [$test_mode_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend top_loads $iterm
    }
}
set chain_net $test_mode_net
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt]
for {set k 0} {$k < 4} {incr k} {
    set pin [[$block findInst u_module_$k] findITerm test_mode]
    set buffer [odb::dbInst_create $block $buffer_master test_mode_repeater_$k]
    set buffered [odb::dbNet_create $block test_mode_chain_$k]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $buffered
    $pin disconnect
    $pin connect $buffered
    set chain_net $buffered
}

# The top's own loads sit in the middle of the die, 30 to 50 um above the
# chain. On the second repeater's net they made it 300 um long, with a slew
# of 0.38 ns at SS against 0.32, so they get a buffer of their own, which the
# placer puts among them. The repair downsized every repeater to a BUFx2, so
# their size is held.
set top_buffer [odb::dbInst_create $block $buffer_master test_mode_repeater_top]
set top_net [odb::dbNet_create $block test_mode_top]
[$top_buffer findITerm A] connect [$block findNet test_mode_chain_1]
[$top_buffer findITerm Y] connect $top_net
foreach load $top_loads {
    $load disconnect
    $load connect $top_net
}
set_dont_touch [get_cells {test_mode_repeater_*}]
puts "scan: scan_en loads on the port's net, test_mode on a chain of 4 buffers and one for the top's loads"

set channel [open $reports/scan_chains.rpt a]
puts $channel "partition segments, ahead of the top's own:"
foreach line $spliced {
    puts $channel "  $line"
}
close $channel
puts "scan: chains threaded through the four partitions, $port_buffers scan port buffers"

# REGIONS
# The placer pulls each output slice up into its capture channel and towards
# the north pins, the read stages towards the middle, and many output buffers
# down beside the macros. So each is held in a region: a slice in the band
# between its partition and its capture macros, a read stage in that band
# over the partition's rd_en pin, and the output buffers in the north strip.
# A region keeps every other cell out, so a flop's region takes the inverter
# on its QN as well, which synthesis adds for the true output, and the load
# multiplexer in front of its D. Left outside, the 2048 slice multiplexers
# found no room near their flops and were pushed through the partitions into
# the south strip. The PHY input buffers get a region of their own in that
# strip, which keeps the central logic from spilling into it. The regions are
# made here because the scan swap replaces the flops after the floorplan.
proc hold_in_region {name boxes members} {
    global dbu
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    if {[llength $members] == 0} {
        error "place: region $name has no members"
    }
    puts "place: region $name holds [llength $members] instances"
}

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc with_output_inverters {flops} {
    set found $flops
    foreach flop $flops {
        set output [$flop findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc with_input_gates {flops} {
    set found $flops
    foreach flop $flops {
        set input [$flop findITerm D]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$input getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] &&
                ![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_box [box_um [[$block findInst {u_capture_ram_0\/u_macro}] getBBox]]
set read_stage_width 20.0
for {set k 0} {$k < 4} {incr k} {
    set partition [$block findInst u_module_$k]
    lassign [box_um [$partition getBBox]] x0 y0 x1 y1
    lassign [box_um [[$partition findITerm rd_en] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
    set stage_x0 [expr {($pin_x0 + $pin_x1 - $read_stage_width) / 2.0}]
    set stage_x1 [expr {$stage_x0 + $read_stage_width}]
    set band_y1 [lindex $ram_box 1]
    hold_in_region output_slice_$k [list [list $x0 $y1 $stage_x0 $band_y1] [list $stage_x1 $y1 $x1 $band_y1]] \
        [with_input_gates [with_output_inverters [instances_matching "^u_output_slice_$k\\W"]]]
    hold_in_region read_stage_$k [list [list $stage_x0 $y1 $stage_x1 $band_y1]] \
        [concat [with_output_inverters [instances_matching "^u_read_stage_$k\\W"]] \
            [$block findInst test_mode_repeater_$k]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

set output_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [lindex [box_um [$bterm getBBox]] 3] >= $die_y1} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend output_buffers [$iterm getInst]
            }
        }
    }
}
hold_in_region north_strip [list [list $die_x0 [lindex $ram_box 3] $die_x1 $die_y1]] $output_buffers

set input_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [lindex [box_um [$bterm getBBox]] 1] <= $die_y0} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend input_buffers [$iterm getInst]
            }
        }
    }
}
set partition_y0 [lindex [box_um [[$block findInst u_module_0] getBBox]] 1]
hold_in_region south_strip [list [list $die_x0 $die_y0 $die_x1 $partition_y0]] $input_buffers

# CONSTRAINTS AGAIN
# The bound on the hops between the partitions' chains waits for the stitched
# chains, so the constraints are read again now that they exist. Read before
# the stitching, they time those hops as 1 GHz paths.
read_constraints
