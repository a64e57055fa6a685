source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
set_thread_count $thread_count

read_libraries
read_db $::env(START_DB)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

proc need_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "realign guard: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SIGNALS
# Both exist only as the QN nets of scan flip-flops, so the gate works on the
# inverted signals: not(realign and reset_done) = realign_n or reset_done_n.
set sync_flop [need_inst $block {u_realign_sync\/stage_2$_DFF_P_}]
set done_flop [need_inst $block {u_write_control\/reset_delay\[4\]$_DFF_P_}]
set realign_n [[$sync_flop findITerm QN] getNet]
set done_n [[$done_flop findITerm QN] getNet]
if {$realign_n eq "NULL" || $done_n eq "NULL"} {
    error "realign guard: a QN pin of the synchronizer or the write control is open"
}

# SPARE GATE
# The OR2 of the cluster nearest to the synchronizer's last stage
lassign [centre $sync_flop] sync_x sync_y
set gate {}
foreach inst [$block getInsts] {
    if {![string match spare_*_or2_* [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $sync_x) + abs($y - $sync_y)}]
    if {$gate eq "" || $distance < [lindex $gate 1]} {
        set gate [list $inst $distance]
    }
}
if {$gate eq ""} {
    error "realign guard: no spare OR2 in the layout"
}
lassign $gate gate gate_distance
set tie_net [[$gate findITerm A] getNet]
if {$tie_net eq "NULL" || [[$gate findITerm B] getNet] ne $tie_net || [[$gate findITerm Y] getNet] ne "NULL"} {
    error "realign guard: [$gate getName] is not an unused spare"
}
puts [format "realign guard: spare %s, %.2f um from %s" [$gate getName] \
    [expr {$gate_distance / 1000.0}] [$sync_flop getName]]

# CONNECTIONS
# Every functional load of realign_n moves to the gate's output. The scan
# input of the next flip-flop stays on the synchronizer, so the chain is
# unchanged.
set guarded_n [odb::dbNet_create $block eco_realign_guarded_n]
set moved {}
foreach iterm [$realign_n getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
        puts "realign guard: scan input [[$iterm getInst] getName]/SI stays on [$realign_n getName]"
        continue
    }
    lappend moved $iterm
}
if {![llength $moved]} {
    error "realign guard: [$realign_n getName] has no functional load"
}
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $guarded_n
    puts "realign guard: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to [$guarded_n getName]"
}
[$gate findITerm A] disconnect
[$gate findITerm B] disconnect
[$gate findITerm A] connect $done_n
[$gate findITerm B] connect $realign_n
[$gate findITerm Y] connect $guarded_n

# ECO NETS
# The nets whose pins changed lose their wiring and are routed again in the
# scratch session; the gate's tie net loses its two inputs.
set eco_nets [list $realign_n $done_n $guarded_n $tie_net]
set channel [open $reports/eco_nets.txt w]
foreach net $eco_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel [$net getName]
}
close $channel
write_def $::env(BUILD_DIR)/eco_netlist.def

# SCRATCH DATABASE
# Every other net becomes special wiring with the same shapes, so that the
# router sees it as fixed and moves none of it.
set held 0
foreach net [$block getNets] {
    if {[lsearch -exact $eco_nets $net] >= 0 || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
puts "realign guard: [llength $eco_nets] nets to route, $held held as special wiring"
write_def $::env(BUILD_DIR)/eco_scratch.def
