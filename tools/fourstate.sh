#!/bin/bash
cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "FAIL fourstate: $*"
    exit 1
}

level=""
partition=""
top=""
out=""
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift 2 ;;
        --partition) partition=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --args)
            [ -r "$2" ] || fail "cannot read $2"
            for word in $(grep -v '^#' "$2"); do
                [[ $word == +* ]] || fail "$2: '$word' is not a plusarg"
                plusargs+=("$word")
            done
            shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        *) fail "unknown argument '$1'; usage: $0 --level rx_module|rxdk_top --partition NETLIST [--top NETLIST] --out DIR [--args FILE] [+PLUSARG ...]" ;;
    esac
done

# INPUTS
[ -n "$out" ] || fail "no --out folder"
netlists=("$partition")
case $level in
    rx_module) bench=rx_module_fourstate_tb ;;
    rxdk_top) bench=rxdk_top_fourstate_tb; netlists=("$top" "$partition") ;;
    *) fail "level '$level' is neither rx_module nor rxdk_top" ;;
esac
for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "netlist '$netlist' is missing or empty"
done
command -v poppy > /dev/null || fail "poppy is not on PATH"
cell_models=("${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ ${#cell_models[@]} -eq 5 ] && [ -r "${cell_models[0]}" ] || fail "the kit's five cell model files are not in \$FLOW_HOME"

# CELL MODELS
# The kit's models carry the RVT suffix. The netlists use the LVT and SLVT
# cells, which have the same function, so renamed copies are made here.
rm -rf "$out/cells" "$out/sim.log" "$out/files.f"
mkdir -p "$out/cells"
for vt in L SL; do
    for model in "${cell_models[@]}"; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/$(basename "$model" .v)_$vt.v"
    done
done

{
    echo tb/fourstate/fourstate_pkg.sv
    echo "tb/fourstate/$bench.sv"
    printf '%s\n' "${netlists[@]}"
    echo macros/fakeregfile_128x64.sv
    [ "$level" = rxdk_top ] && echo macros/fakeram7_64x256.sv
    ls "$out"/cells/*.v
} > "$out/files.f"

# SIMULATION
# Zero delay from X: -nospecify drops the models' paths and checks, and their
# delayed inputs then follow the pins.
start=$(date +%s.%N)
timeout "${FOURSTATE_TIMEOUT:-600}" poppy sim -f "$out/files.f" --top "$bench" \
    --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4 \
    "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')

# VERDICT
grep -E '^(NOTE|INFO|UNKNOWN|SUMMARY|FAIL)' "$out/sim.log"
grep -E ': (warning|error):' "$out/sim.log" | head -20
printf 'fourstate %s: simulator exit %d after %.1f s, log %s\n' "$level" $status "$seconds" "$out/sim.log"
[ $status -ne 124 ] || fail "$level: time-out after ${FOURSTATE_TIMEOUT:-600} s"
if grep -qE ': (warning|error):' "$out/sim.log"; then
    fail "$level: the simulator reported warnings or errors"
fi
if [ $status -ne 0 ] || ! grep -qx 'FOURSTATE PASS' "$out/sim.log" || grep -q '^FAIL' "$out/sim.log"; then
    fail "$level: unknown control outputs or an incomplete run"
fi
echo "PASS fourstate $level"
