#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
cases=tests/cases
passed=0
failed=0

# A good case must pass every item. A bad case must exit non-zero with a FAIL
# line that names its own fault, so that it cannot pass by failing elsewhere.
expect() {
    local outcome=$1 fault=$2
    shift 2
    local output status
    output=$("$@" 2>&1)
    status=$?
    if [ "$outcome" = pass ] && [ $status -eq 0 ] && ! grep -q '^FAIL' <<<"$output"; then
        result=ok
    elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep '^FAIL' <<<"$output" | grep -qF -- "$fault"; then
        result=ok
    else
        result=mismatch
    fi
    if [ $result = ok ]; then
        passed=$((passed + 1))
        echo "ok        expected $outcome: ${*#scripts/}"
    else
        failed=$((failed + 1))
        echo "mismatch  expected $outcome${fault:+ ($fault)}, exit $status: ${*#scripts/}"
        grep '^FAIL' <<<"$output" | head -3 | sed 's/^/          /'
    fi
}

# FLOORPLAN
floorplan=$cases/floorplan
expect pass "" scripts/check_floorplan.py rx_module $floorplan/good.def $floorplan/setup.tcl $floorplan/cells.lef
expect fail "macro pair 1" scripts/check_floorplan.py rx_module $floorplan/bad_orientation.def $floorplan/setup.tcl $floorplan/cells.lef
expect fail "pins every other pin" scripts/check_floorplan.py rx_module $floorplan/bad_pin_side.def $floorplan/setup.tcl $floorplan/cells.lef
expect fail "keep-out u_ram_0" scripts/check_floorplan.py rx_module $floorplan/bad_keepout.def $floorplan/setup.tcl $floorplan/cells.lef
expect fail "utilization" scripts/check_floorplan.py rx_module $floorplan/bad_utilization.def $floorplan/setup.tcl $floorplan/cells.lef
expect fail "signal_layers" scripts/check_floorplan.py rx_module $floorplan/good.def $floorplan/bad_layers_setup.tcl $floorplan/cells.lef
expect fail "cannot run" scripts/check_floorplan.py rx_module $floorplan/bad_truncated.def $floorplan/setup.tcl $floorplan/cells.lef

# RESET HOLDS
reset_holds=$cases/reset_holds
expect pass "" scripts/check_reset_holds.py $reset_holds/counter_held.json --reset rst_n
expect fail "register count[0] depends on rst_n" scripts/check_reset_holds.py $reset_holds/counter_gated.json --reset rst_n
expect pass "" scripts/check_reset_holds.py $reset_holds/counter_gated.json --reset rst_n --allow "count=a test of the allowance"
expect fail "matches no register" scripts/check_reset_holds.py $reset_holds/counter_held.json --reset rst_n --allow "count=a test of the allowance"
expect fail "cannot run" scripts/check_reset_holds.py $reset_holds/counter_held.json --reset rst_missing

# SCAN
scan=$cases/scan
expect pass "" scripts/check_scan.py $scan/good.tsv
expect pass "" scripts/check_scan.py $scan/good_top.tsv
expect fail "chain 5 length" scripts/check_scan.py $scan/bad_long_chain.tsv
expect fail "chain 0 lockups" scripts/check_scan.py $scan/bad_no_lockup.tsv
expect fail "chain 3 end" scripts/check_scan.py $scan/bad_sync_end.tsv
expect fail "cannot run" scripts/check_scan.py $scan/bad_format.tsv

# THRESHOLD VOLTAGES
expect pass "" scripts/check_vt.py $cases/vt/good.def
expect fail "SLVT share" scripts/check_vt.py $cases/vt/bad.def
expect fail "cannot run" scripts/check_vt.py $cases/vt/missing.def

# CHANNELS
channels=$cases/channels
expect pass "" scripts/check_channels.py $channels/good.def $channels/rx_module.lef
expect fail "channel u_module_1 to u_module_2" scripts/check_channels.py $channels/bad.def $channels/rx_module.lef
expect fail "cannot run" scripts/check_channels.py $channels/good.def $channels/missing.lef

# IR DROP
ir=$cases/ir_sum
expect pass "" scripts/check_ir_sum.py $ir/partition.json $ir/top.json
expect fail "static IR drop" scripts/check_ir_sum.py $ir/partition.json $ir/top_high.json
expect fail "no figure ir_drop_pct" scripts/check_ir_sum.py $ir/partition.json $ir/top_without_figure.json
expect fail "cannot read" scripts/check_ir_sum.py $ir/missing.json $ir/top.json

# SCAN SHIFT
# The simulator shifts through a small two-level netlist. The rewired copy
# drops a flip-flop from chain 0, and the bad report misses one.
shift=$cases/scan_shift
shift_ports="--clocks core_clk rx_clk rx_clk_0 rx_clk_1 --high test_mode scan_en --work build/scan_sim/cases"
expect pass "" scripts/scan_shift.py --level scan_part --netlist $shift/part.v \
    --report scan_part=$shift/part.tsv $shift_ports
expect pass "" scripts/scan_shift.py --level scan_top --netlist $shift/part.v --netlist $shift/top.v \
    --report scan_part=$shift/part.tsv --report scan_top=$shift/top.tsv $shift_ports
expect fail "chain 0 length" scripts/scan_shift.py --level scan_part --netlist $shift/bad_rewired_part.v \
    --report scan_part=$shift/part.tsv $shift_ports
expect fail "chain 0 length" scripts/scan_shift.py --level scan_top --netlist $shift/part.v --netlist $shift/top.v \
    --report scan_part=$shift/bad_length.tsv --report scan_top=$shift/top.tsv $shift_ports
expect fail "cannot run" scripts/scan_shift.py --level scan_part --netlist $shift/missing.v \
    --report scan_part=$shift/part.tsv $shift_ports

# FLAT TIMING
# The gathering step judges the session summaries: these are the summaries of
# the first finished top, whose mbist run at SS missed by 123 ps and whose
# mbist run at FF did not finish, and the same with both mended.
flat=build/flat_timing_cases
rm -rf $flat && mkdir -p $flat && cp -r $cases/flat_timing/good $cases/flat_timing/bad_mbist $flat/
expect pass "" env FLAT_GATHER=1 FLAT_DIR=$flat/good tclsh scripts/flat_timing.tcl
expect fail "mbist slow setup -123.2" env FLAT_GATHER=1 FLAT_DIR=$flat/bad_mbist tclsh scripts/flat_timing.tcl
expect fail "no summary of mbist fast" env FLAT_GATHER=1 FLAT_DIR=$flat/bad_mbist tclsh scripts/flat_timing.tcl

# PIN ORDER
pins=$cases/pin_order
expect pass "" scripts/pin_order.py $pins/good.def
expect fail "data_out[0] on M5 at (4.388, 8.958) is not on the die edge" scripts/pin_order.py $pins/bad_off_edge.def
expect fail "port ready has no pin shape" scripts/pin_order.py $pins/bad_no_shape.def
expect fail "cannot run" scripts/pin_order.py $pins/bad_unparsed.def

# HAND-OFF VIEWS
# The partition's copies against the record of the top's floorplan, the
# sign-off configuration and the sign-off run's inputs. One copy is the slow
# model of an earlier layout; the other record is of a floorplan that read the
# abstract's LEF.
handoff=$cases/handoff
handoff_signoff="--config $handoff/signoff.toml --report $handoff/report.json --passed $handoff/report.json"
expect pass "" scripts/handoff_check.py --copies $handoff/views --record $handoff/record.md5 $handoff_signoff
expect fail "copies_mismatched/rx_module_slow.lib differs from tests/cases/handoff/views/rx_module_slow.lib as the top's floorplan read it" \
    scripts/handoff_check.py --copies $handoff/copies_mismatched --record $handoff/record.md5 $handoff_signoff
expect fail "differs from build/rxdk_top/abstract/rx_module.lef as the top's floorplan read it" \
    scripts/handoff_check.py --copies $handoff/views --record $handoff/record_abstract.md5 $handoff_signoff
expect fail "cannot run" scripts/handoff_check.py --copies $handoff/views --record $handoff/missing.md5 $handoff_signoff

# MEMORY BIST OF THE FINAL NETLISTS
# The report judges bench transcripts of the final netlists' runs, clean and
# with two planted stuck bits. The runner is given stand-in netlists that
# cannot be read, or whose TAP shifts out only 0 or x.
bist=$cases/bist_netlist
bist_netlists="--top $bist/top.v --partition $bist/partition.v"
bist_planted="--planted u_module_3/u_ram_2/u_macro:41 --planted u_capture_ram_5/u_macro:130"
expect pass "" scripts/bist_report.py --transcript $bist/clean.transcript $bist_netlists
expect pass "" scripts/bist_report.py --transcript $bist/two_faults.transcript $bist_netlists $bist_planted
expect fail "fail bit 26 (u_module_3/u_ram_2/u_macro) set" scripts/bist_report.py \
    --transcript $bist/two_faults.transcript $bist_netlists
expect fail "fail bit 37 (u_capture_ram_5/u_macro) set" scripts/bist_report.py \
    --transcript $bist/two_faults.transcript $bist_netlists --planted u_module_3/u_ram_2/u_macro:41
expect fail "fail bit 26 (u_module_3/u_ram_2/u_macro) not set" scripts/bist_report.py \
    --transcript $bist/clean.transcript $bist_netlists $bist_planted
expect fail "fail bit 5 (u_module_0/u_ram_5/u_macro) is unknown" scripts/bist_report.py \
    --transcript $bist/unknown_bit.transcript $bist_netlists
expect fail "bench ended without BENCH PASS" scripts/bist_report.py --transcript $bist/cut.transcript $bist_netlists
bist_run="tools/bist_netlist.sh --out ${BIST_NETLIST_DIR:-build/bist_netlist}/cases"
expect fail "cannot read netlist" bash $bist_run --top $bist/top.v --partition $bist/missing.v
expect fail "cannot read the netlists" bash $bist_run --top $bist/top.v --partition $bist/partition_truncated.v
expect fail "no module rx_module" bash $bist_run --top $bist/top.v --partition $bist/partition_renamed.v
expect fail "time-out: done still 0" bash $bist_run $bist_netlists
expect fail "tdo is x" bash $bist_run --top $bist/top_unknown_tdo.v --partition $bist/partition.v

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
