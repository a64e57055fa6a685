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
# The tree builder would give the macro clock pins a tree of their own, apart
# from the registers. So the read clocks, the write clocks and the
# clock inputs of the write-clock mux are taken off their nets before the tree
# is built, and hung on short branches of their own beside the tree after it:
#
#   core_clk pin, branch buffer, a read buffer beside each register file
#   core_clk and rx_clk pins, a branch buffer each in the middle of the row,
#   a copy of the mux and a write buffer beside each register file
#
# The read clocks then arrive with the core_clk registers that meet the read
# port at the ports. The write clocks pass the mux, which takes about 60 ps
# at the slow corner, so buffers in front of each tree's root make the
# registers that drive the write pins launch after the write clock arrives:
# without them nearly every write pin needed hold cells in front of the
# macros' 50 ps of hold, some 1,800 in all.
set macro_clock_buffer BUFx12_ASAP7_75t_$primary_vt
set root_delay_buffer BUFx4_ASAP7_75t_$primary_vt
set root_delay_stages {rx_clk 1 core_clk 1}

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

proc buffer_at {cell pins location name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $location x y
    return [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net]
}

# Each register file gets a buffer near its clock pin, in its channel,
# because a macro clock pin loads as much as some forty register clock pins.
# Returns the input pins of the buffers.
proc buffer_macro_clocks {pin net name} {
    global macro_clock_buffer
    set inputs {}
    foreach ram [register_files] {
        set iterm [$ram findITerm $pin]
        $iterm connect $net
        regexp {u_ram_(\d+)} [$ram getName] -> index
        set buffer [buffer_at $macro_clock_buffer [get_pins [$ram getName]/$pin] [in_channel $ram $iterm 2.0] \
            ${name}_$index]
        lappend inputs [get_pins [get_full_name $buffer]/A]
    }
    return $inputs
}

# A point in the channel, the given distance from the file's clock pin. The
# clock cells stand there rather than at the pin, because the rails at the
# channel's edge are far from a supply strap and these cells draw most of the
# channel's current.
proc in_channel {ram iterm distance} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [iterm_location $iterm] x y
    set box [$ram getBBox]
    set toward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    return [list [expr {$x + $toward * round($distance * $dbu)}] $y]
}

proc port_location {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The write-clock mux is copied once for each register file and placed near its
# clock pin, where a buffer drives the pin: the mux cell is too weak for the
# wire across the row. The copies share every input net with the mux, which
# serves the first file.
proc copy_write_clock_mux {mux} {
    global macro_clock_buffer
    set block [ord::get_db_block]
    set output_pin [[[net_driver [[$mux findITerm Y] getNet]] getMTerm] getName]
    foreach ram [register_files] {
        regexp {u_ram_(\d+)} [$ram getName] -> index
        set pin [$ram findITerm wclk]
        if {$index == 0} {
            set copy $mux
            $pin connect [[$mux findITerm $output_pin] getNet]
        } else {
            set copy [odb::dbInst_create $block [$mux getMaster] write_clock_mux_$index]
            foreach iterm [$mux getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block write_clock_$index]
            [$copy findITerm $output_pin] connect $net
            $pin connect $net
        }
        $copy setLocation {*}[in_channel $ram $pin 3.0]
        $copy setPlacementStatus PLACED
        buffer_at $macro_clock_buffer [get_pins [$ram getName]/wclk] [in_channel $ram $pin 2.0] \
            write_clock_buffer_$index
    }
}

# A tree's registers are made later by buffers in front of its root.
proc delay_tree_root {port count} {
    global root_delay_buffer
    set block [ord::get_db_block]
    set root ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match clkbuf_0_* [[$iterm getInst] getName]]} {
            set root $iterm
        }
    }
    if {$root eq ""} {
        error "clock: no root buffer on $port"
    }
    set location [iterm_location $root]
    set pin [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
    for {set stage 0} {$stage < $count} {incr stage} {
        buffer_at $root_delay_buffer $pin $location ${port}_root_delay_$stage
    }
}

proc attach_macro_clocks {} {
    global detached_clock_pins macro_clock_buffer root_delay_stages
    set block [ord::get_db_block]
    foreach entry $detached_clock_pins {
        lassign $entry kind iterm net
        if {$kind eq "mux"} {
            $iterm connect $net
            set mux [$iterm getInst]
        }
    }
    copy_write_clock_mux $mux

    # READ CLOCKS AND CORE BRANCH
    set core_net [[$block findBTerm core_clk] getNet]
    set read_inputs [buffer_macro_clocks rclk $core_net read_clock_buffer]
    buffer_at $macro_clock_buffer $read_inputs [port_location core_clk] core_read_branch

    # WRITE CLOCK BRANCHES
    # Each clock reaches the copies of the mux over a buffer of its own in the
    # channel nearest the middle of the row, which keeps the load of the row
    # off the roots. The two stand 3 um apart and 5 um below the clock pins,
    # away from the channel's edges and the port buffers at its top.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set best ""
    foreach ram [register_files] {
        lassign [in_channel $ram [$ram findITerm wclk] 6.0] x y
        if {$best eq "" || abs($x - $middle_x) < abs([lindex $best 0] - $middle_x)} {
            set best [list $x $y]
        }
    }
    lassign $best x y
    set offset [expr {round(1.5 * $dbu)}]
    foreach port {core_clk rx_clk} side {-1 1} {
        set pins {}
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq [$mux getMaster]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        buffer_at $macro_clock_buffer $pins [list [expr {$x + $side * $offset}] [expr {$y - round(5.0 * $dbu)}]] \
            ${port}_write_branch
    }

    # ROOT DELAYS
    dict for {port count} $root_delay_stages {
        delay_tree_root $port $count
    }
    puts "clock: register-file clocks on branches of their own beside the trees"
}
