# CLOCK TREE SETTINGS
# The tree is estimated on M5, where it is routed, rather than on the
# platform's mean clock wire, which has nearly three times the resistance.
set_wire_rc -clock -layer M5
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_max_skew 30
set hold_margin 10

# Ports with budgets, whose registers sign-off holds near the mean arrival,
# and the register files' clock pins, reported against the same mean
set budget_ports {phy_data* phy_valid* rd_en rd_addr* rd_data* bist_run bist_done bist_fail* scan_in* scan_out*}
set macro_clock_pins {u_ram_*/u_macro/rclk u_ram_*/u_macro/wclk}

# REGISTER FILE CLOCKS
# The tree builder gives macro clock pins a tree of their own, which clocks
# them well before the registers. So the read clocks, the write clocks and the
# clock inputs of the write-clock mux are taken off their nets before the tree
# is built, and hung on a short branch of their own beside the tree after it:
#
#   core_clk pin, branch buffer, a read buffer beside each register file
#   core_clk and rx_clk pins, branch buffers, mux, trunk buffer, a write
#   buffer beside each register file
#
# The read clocks then arrive with the core_clk registers that meet the read
# port at the ports. The write clocks arrive well before the rx_clk registers,
# so the write register needs no hold cells in front of the macros' 50 ps of
# hold, and about as early as the core_clk registers in mbist mode.
set macro_clock_buffer BUFx12_ASAP7_75t_$primary_vt

proc register_files {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            lappend found $inst
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc detach_macro_clocks {} {
    global detached_clock_pins
    set detached_clock_pins {}
    set write_net ""
    foreach ram [register_files] {
        foreach pin {rclk wclk} {
            set iterm [$ram findITerm $pin]
            lappend detached_clock_pins [list $pin $iterm [$iterm getNet]]
            set write_net [expr {$pin eq "wclk" ? [$iterm getNet] : $write_net}]
        }
    }
    set mux [[net_driver $write_net] getInst]
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] && [$iterm isInputSignal] &&
            [[lindex [$net getBTerms] 0] getName] in {rx_clk core_clk}} {
            lappend detached_clock_pins [list mux $iterm $net]
        }
    }
    foreach entry $detached_clock_pins {
        [lindex $entry 1] disconnect
    }
    puts "clock: [llength $detached_clock_pins] macro and mux clock pins taken off before the tree"
}

# Nets of one clock's tree from its port: the net behind the root buffer and
# the leaf nets, which drive register clock pins.
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm $port] getNet]
    set behind_root ""
    set leaves {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                if {$net eq $root_net && $behind_root eq ""} {
                    set behind_root $output
                }
                lappend nets $output
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return [list $behind_root $leaves]
}

proc nearest_net {nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        lassign [[[net_driver $net] getInst] getLocation] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc buffer_at {cell pins location name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $location x y
    return [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net]
}

# Each register file gets a buffer beside its clock pin, in its channel,
# because a macro clock pin loads as much as some forty register clock pins.
# Returns the input pins of the buffers.
proc buffer_macro_clocks {pin net name} {
    global macro_clock_buffer
    set inputs {}
    foreach ram [register_files] {
        set iterm [$ram findITerm $pin]
        $iterm connect $net
        regexp {u_ram_(\d+)} [$ram getName] -> index
        set buffer [buffer_at $macro_clock_buffer [get_pins [$ram getName]/$pin] [iterm_location $iterm] \
            ${name}_$index]
        lappend inputs [get_pins [get_full_name $buffer]/A]
    }
    return $inputs
}

proc port_location {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc attach_macro_clocks {} {
    global detached_clock_pins macro_clock_buffer
    set block [ord::get_db_block]
    set mux_pins {core_clk {} rx_clk {}}
    foreach entry $detached_clock_pins {
        lassign $entry kind iterm net
        if {$kind eq "wclk"} {
            set write_net $net
        } elseif {$kind eq "mux"} {
            $iterm connect $net
            set port [[lindex [$net getBTerms] 0] getName]
            dict lappend mux_pins $port [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }

    # READ CLOCKS AND CORE BRANCH
    set core_net [[$block findBTerm core_clk] getNet]
    set read_inputs [buffer_macro_clocks rclk $core_net read_clock_buffer]
    buffer_at $macro_clock_buffer [concat $read_inputs [dict get $mux_pins core_clk]] \
        [port_location core_clk] core_macro_branch

    # RECEIVE BRANCH
    buffer_at $macro_clock_buffer [dict get $mux_pins rx_clk] [port_location rx_clk] rx_macro_branch

    # WRITE CLOCKS
    set mux_output [net_driver $write_net]
    set write_inputs [buffer_macro_clocks wclk $write_net write_clock_buffer]
    buffer_at $macro_clock_buffer $write_inputs [iterm_location $mux_output] write_clock_trunk
    puts "clock: register-file clocks on branches of their own beside the trees"
}
