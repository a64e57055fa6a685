# Prints the RTL files of designs/NAME.json for synthesis; the behavioural
# macro models are left out, as synthesis takes the macros from Liberty.
package require json

set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel
set files {}
foreach file [dict get $design files] {
    if {![string match macros/* $file]} {
        lappend files $file
    }
}
puts [join $files " "]
