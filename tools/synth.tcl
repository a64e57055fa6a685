# Synthesis of one partition or the top. The caller sets these variables in the
# environment: DESIGN_TOP, RTL_FILES, SETUP_TCL, SDC_FILE, NETLIST, STAGES_DIR and REPORT_DIR.

set top $::env(DESIGN_TOP)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# LIBRARIES
source $::env(SETUP_TCL)
set_thread_count $thread_count
foreach lib [concat $synth_cell_libs $macro_libs(slow)] {
    read_liberty $lib
}
set_dont_use $synth_dont_use

# RULES
# Registers keep their source names and polarity, so that the sign-off rtl check
# and the equivalence checker can pair them one by one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Flat names keep the hierarchy with a slash, as the constraints and layout name them
set_flatten_separator /

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
# The constraints source the sign-off command's SDC procedures for their port budgets
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -effort medium -stages $::env(STAGES_DIR)

# REPORTS
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cell_usage.rpt
report_checks -path_count 20 > $report_dir/checks.rpt

write_netlist $::env(NETLIST)

# CELL COUNTS
# Totals by kind from the usage report: flops, macros and the SLVT share.
set channel [open $report_dir/cell_usage.rpt]
set total 0
set flops 0
set macros 0
set slvt 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)\s*$} $line -> count cell] && $cell ne "cells"} {
        incr total $count
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr flops $count
        }
        if {[string match fake* $cell]} {
            incr macros $count
        }
        if {[string match *_ASAP7_75t_SL $cell]} {
            incr slvt $count
        }
    }
}
close $channel
set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells %d\nflops %d\nmacros %d\nslvt %d\nslvt_share %.3f" \
    $total $flops $macros $slvt [expr {$total > 0 ? double($slvt) / $total : 0.0}]]
close $summary
