# PORT BUFFERS
# Every port that switches meets a buffer before any logic. buffer_ports
# leaves out the ports that the first mode holds constant (test_mode, scan_en
# and bist_mode in func), so each of those gets its buffer by insert_buffer.
buffer_ports -buffer_cell $port_buffer
set block [ord::get_db_block]
set constant_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports ||
        [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} {
        continue
    }
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_$constant_ports -net_name port_net_$constant_ports
    incr constant_ports
}
puts "place: $constant_ports ports held constant in the first mode buffered by hand"
