source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
set_thread_count $thread_count

# SCRATCH SESSION
# Only the ECO's nets are regular nets here. Every other wire is special and
# fixed, so the router can neither move nor reroute it.
read_libraries
read_def $::env(BUILD_DIR)/eco_scratch.def
set block [ord::get_db_block]
set eco_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend eco_nets [$net getName]
    }
}
puts "realign guard: routing [join $eco_nets {, }]"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
detailed_route_clean $::env(BUILD_DIR)/reports/eco_route.drc.rpt
set channel [open $::env(BUILD_DIR)/reports/eco_route.drc.rpt]
set markers [regexp -all {bbox = } [read $channel]]
close $channel
if {$markers} {
    error "realign guard: $markers routing violations remain"
}
write_def $::env(BUILD_DIR)/eco_routed.def
