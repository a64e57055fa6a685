#!/bin/bash
cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "FAIL bench_sim: $*"
    exit 1
}

out=""
seed=1
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        *) fail "unknown argument '$1'; usage: $0 --out DIR [--seed N] +test=NAME [+PLUSARG ...]" ;;
    esac
done
[ -n "$out" ] || fail "no --out folder"
[ ${#plusargs[@]} -gt 0 ] || fail "no plusargs"
command -v poppy > /dev/null || fail "cannot run: the simulator poppy is not installed"

# The run's name, which its log and file list take, so that runs side by
# side in one folder never read each other's files
name=$(printf '%s' "${plusargs[*]}" | tr -c 'A-Za-z0-9_\n' '_')

# SOURCES
# The testbench and model, then the RTL and the macro models, as the design
# description lists them for the sign-off's bench
mkdir -p "$out"
files="$out/$name.f"
python3 - "$files" <<'PYTHON' || fail "cannot read designs/rxdk_top.json"
import json, sys
design = json.load(open("designs/rxdk_top.json"))
files = design["bench"]["files"] + design["files"] + ["macros/fakeregfile_128x64.sv", "macros/fakeram7_64x256.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PYTHON

# RUN
# Four states, with the run's own period last, as the sign-off adds it
log="$out/$name.log"
timeout 600 poppy sim -f "$files" --top rxdk_tb --timescale 1ns/1ps --seed "$seed" \
    "${plusargs[@]}" +period_ns=1 > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out: ${plusargs[*]}, see $log"
last=$(grep -v '^\s*$' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    grep -m 3 'ERROR\|BENCH FAIL\|error' "$log" | sed 's/^/    /'
    fail "${plusargs[*]} seed $seed: exit $status, last line '$last', see $log"
fi
echo "PASS bench_sim: ${plusargs[*]} seed $seed"
