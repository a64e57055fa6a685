# Scan insertion on the database: the swap to scan flops after the floorplan,
# and the stitching by placement after a first global placement.

proc flop_scan_master {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Each DFFHQNxN becomes SDFHxN, and each DFFLQNxN SDFLxN, under the same name
# and nets; both store the value on QN and keep their edge, so the polarity
# stays. SE goes to the scan enable, SI stays open until the chains are
# stitched. Flops whose names match the excluded pattern keep their master.
proc swap_scan_flops {scan_enable_port excluded} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set scan_name [flop_scan_master [[$inst getMaster] getName]]
        if {$scan_name eq "" || ($excluded ne "" && [regexp $excluded [$inst getName]])} {
            continue
        }
        set scan_master [[ord::get_db] findMaster $scan_name]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Clock ports that reach a pin, found backwards through combinational cells.
# Storage cells end the search, so a clock gate counts by its clock input.
proc clock_ports_of {iterm clock_ports} {
    global clock_port_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {[info exists clock_port_cache($key)]} {
        return $clock_port_cache($key)
    }
    set clock_port_cache($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
            lappend found [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[clock_ports_of $input $clock_ports]
            }
        }
    }
    set clock_port_cache($key) [lsort -unique $found]
    return $clock_port_cache($key)
}

proc is_synchronizer_first_stage {name} {
    return [regexp {(^|/)stage_1(\[\d+\])?(\$\S*)?$} $name]
}

proc net_of_bterm {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

proc add_lockup_latch {name clock_net data_net} {
    global lockup_cell
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $data_net
    return $latch
}

# Stitches the scan flops into chains by placement. The flops are cut into
# vertical strips of equal count, one chain each; inside a strip the flops of
# one clock domain and edge follow each other in a serpentine of 10-row bands,
# the first group from north to south and the next back up. A lockup latch on
# the launching flop's clock sits at every change of clock and at the end of
# each chain.
#
# A falling-edge flop behind a rising-edge flop of the same clock would take
# the new bit half a cycle after it was launched, and the chain would lose one
# shift cycle. So the falling-edge group of a clock goes right before its
# rising-edge group, and where that group must open the chain, because the
# scan input is timed to a rising edge, a lockup latch sits at the change.
# From falling to rising edge the bit waits half a cycle and needs no latch.
proc stitch_scan_chains {chain_count clock_ports excluded report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round(2.7 * $dbu)}]

    # FLOPS BY DOMAIN
    set flops {}
    set left_out {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF([HL])} $master -> edge]} {
            set box [$inst getBBox]
            set domain [join [clock_ports_of [$inst findITerm CLK] $clock_ports] +]
            if {$domain eq ""} {
                error "scan: no clock port reaches [$inst getName]"
            }
            set group [list $domain [expr {$edge eq "H" ? "rise" : "fall"}]]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $group]
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend left_out [list [$inst getName] $master]
        }
    }
    set flop_count [llength $flops]
    if {$flop_count < $chain_count} {
        error "scan: $flop_count flops for $chain_count chains"
    }

    # STRIPS
    set flops [lsort -integer -index 1 $flops]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $flop_count / $chain_count}]
        set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
        set strip [lrange $flops $first $last]

        set domains {}
        foreach flop $strip {
            dict lappend domains [lindex $flop 3] $flop
        }
        set order {}
        foreach domain [dict keys $domains] {
            set members [dict get $domains $domain]
            set mean_y 0.0
            foreach flop $members {
                set mean_y [expr {$mean_y + [lindex $flop 2]}]
            }
            lappend order [list $domain [expr {$mean_y / [llength $members]}]]
        }
        set order [lsort -real -decreasing -index 1 $order]
        foreach entry $order {
            lassign [lindex $entry 0] domain edge
            set fall [lsearch -exact -index 0 $order [list $domain fall]]
            set rise [lsearch -exact -index 0 $order [list $domain rise]]
            if {$edge eq "fall" && $rise > 0 && $fall > $rise} {
                set order [linsert [lreplace $order $fall $fall] $rise [lindex $order $fall]]
            }
        }

        set sequence {}
        set downward 1
        foreach entry $order {
            set members [dict get $domains [lindex $entry 0]]
            set keyed {}
            foreach flop $members {
                set row_band [expr {[lindex $flop 2] / $band}]
                if {!$downward} {
                    set row_band [expr {-$row_band}]
                }
                set x [lindex $flop 1]
                if {$row_band % 2} {
                    set x [expr {-$x}]
                }
                lappend keyed [list [expr {-$row_band}] $x $flop]
            }
            foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
                lappend sequence [lindex $item 2]
            }
            set downward [expr {!$downward}]
        }

        # A chain must not end on the first stage of a synchronizer: the last
        # such flop trades places with the nearest ordinary flop before it.
        set end [expr {[llength $sequence] - 1}]
        if {[is_synchronizer_first_stage [[lindex $sequence $end 0] getName]]} {
            for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
                set candidate [lindex $sequence $i]
                if {[lindex $candidate 3] eq [lindex $sequence $end 3] &&
                    ![is_synchronizer_first_stage [[lindex $candidate 0] getName]]} {
                    set moved [lindex $sequence $end]
                    lset sequence $end $candidate
                    lset sequence $i $moved
                    break
                }
            }
        }
        lappend chains $sequence
    }

    # STITCHING
    set lockups 0
    set lengths {}
    set lines {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set sequence [lindex $chains $chain]
        set previous_net [net_of_bterm "scan_in\[$chain\]"]
        set previous_flop ""
        set previous_group ""
        foreach flop $sequence {
            lassign $flop inst x y group
            if {$previous_flop ne "" && $group ne $previous_group &&
                ([lindex $group 0] ne [lindex $previous_group 0] || [lindex $group 1] eq "fall")} {
                set clock_net [[$previous_flop findITerm CLK] getNet]
                set latch [add_lockup_latch "scan_lockup_${chain}_$lockups" $clock_net $previous_net]
                set previous_net [output_net $latch Q]
                lappend lines "chain $chain: lockup [$latch getName] from $previous_group to $group"
                incr lockups
            }
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst QN]
            set previous_flop $inst
            set previous_group $group
        }

        # END OF CHAIN
        set out_bterm [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_bterm getNet]
        $out_bterm disconnect
        if {$old_net ne "NULL"} {
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    $iterm disconnect
                    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                        odb::dbInst_destroy $driver
                    }
                }
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        set clock_net [[$previous_flop findITerm CLK] getNet]
        set latch [add_lockup_latch "scan_lockup_${chain}_end" $clock_net $previous_net]
        set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
        [$latch findITerm Q] connect $out_net
        $out_bterm connect $out_net
        incr lockups
        lappend lengths [llength $sequence]
        lappend lines "chain $chain: [llength $sequence] flops, first [[lindex $sequence 0 0] getName],\
            last [[lindex $sequence end 0] getName]"
    }

    # BALANCE
    set mean [expr {double($flop_count) / $chain_count}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set channel [open $report w]
    puts $channel "scan chains: $chain_count, flops: $flop_count, lockup latches: $lockups"
    puts $channel [format "longest chain %d, mean %.1f, ratio %.3f" $longest $mean [expr {$longest / $mean}]]
    foreach line $lines {
        puts $channel $line
    }
    puts $channel "left out of the chains:"
    foreach item $left_out {
        lassign $item name master
        if {$excluded ne "" && [regexp $excluded $name]} {
            set reason "kept out of the chains by the design's setup"
        } elseif {[string match DFFASRHQN* $master]} {
            set reason "asynchronous reset, which no scan flop has; test_mode bypasses the synchronizer"
        } elseif {[regexp {^(DHL|DLL)} $master]} {
            set reason "latch"
        } else {
            set reason "no scan twin of the same polarity"
        }
        puts $channel "  $name ($master): $reason"
    }
    close $channel
    puts "scan: $chain_count chains of $flop_count flops, $lockups lockup latches, longest/mean [format %.3f [expr {$longest / $mean}]]"
    if {$longest > 1.05 * $mean} {
        error "scan: longest chain $longest exceeds 1.05 times the mean $mean"
    }
}

# The next element of a chain behind a net: a scan input, the data input of a
# lockup latch or a scan output port. Repair can put buffers and inverter pairs
# on the way, so the search passes both and keeps count of the inversions.
proc next_chain_element {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                lappend found [list inst $inst $inverted]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                # A hardened partition carries the chain on to its scan_out of the same index
                set output [$inst findITerm "scan_out\[$index\]"]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $inverted]
                }
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                }
            }
        }
    }
    return $found
}

# Writes the chains as traced in the database, one row per flop or lockup
# latch from scan_in to scan_out: chain, instance, master and clock port.
proc write_scan_chains {chain_count clock_ports path} {
    global clock_port_cache
    array unset clock_port_cache
    set block [ord::get_db_block]
    set channel [open $path w]
    puts $channel [join {chain instance master clock} \t]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        while 1 {
            set next [next_chain_element $net]
            if {[llength $next] != 1} {
                close $channel
                error "scan: chain $chain forks or breaks after $count elements"
            }
            lassign [lindex $next 0] kind object inverted
            if {$inverted} {
                close $channel
                error "scan: chain $chain reaches [lindex $next 0 1] inverted after $count elements"
            }
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    close $channel
                    error "scan: chain $chain ends at $object"
                }
                break
            }
            set clock [join [clock_ports_of [$object findITerm CLK] $clock_ports] +]
            puts $channel [join [list $chain [$object getName] [[$object getMaster] getName] $clock] \t]
            set output [expr {[$object findITerm QN] ne "NULL" ? "QN" : "Q"}]
            set net [[$object findITerm $output] getNet]
            incr count
        }
    }
    close $channel
    puts "scan: chains written to $path"
}
