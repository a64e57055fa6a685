#!/bin/bash
cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "FAIL bist-netlist: $*"
    exit 1
}

top=""
partition=""
out=""
planted=()
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --partition) partition=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --plant) planted+=("$2"); shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        *) fail "unknown argument '$1'; usage: $0 --top NETLIST --partition NETLIST --out DIR [--plant PATH:BIT ...] [+PLUSARG ...]" ;;
    esac
done

# INPUTS
[ -n "$out" ] || fail "no --out folder"
for netlist in "$top" "$partition"; do
    [ -n "$netlist" ] && [ -s "$netlist" ] || fail "cannot read netlist '$netlist': missing or empty"
done
command -v poppy > /dev/null || fail "cannot run: poppy is not on PATH"
cell_models=("${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ ${#cell_models[@]} -eq 5 ] && [ -r "${cell_models[0]}" ] || fail "cannot run: the kit's five cell model files are not in \$FLOW_HOME"

# CELL MODELS
# The kit's models carry the RVT suffix and the netlists use LVT and SLVT
# cells of the same function, so renamed copies are made for the run.
rm -rf "$out/cells" "$out/sim.log" "$out/messages.txt" "$out/files.f" "$out/transcript.txt" "$out/report.tsv" "$out/report.txt"
mkdir -p "$out/cells"
for vt in L SL; do
    for model in "${cell_models[@]}"; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/$(basename "$model" .v)_$vt.v"
    done
done

{
    printf '%s\n' model/rxdk_model_pkg.sv tb/rxdk_tb_pkg.sv tb/rxdk_bench_if.sv tb/rxdk_cfg_if.sv \
        tb/rxdk_tap_if.sv tb/rxdk_agents_pkg.sv tb/rxdk_bench_pkg.sv tb/rxdk_bist_tb.sv
    printf '%s\n' "$top" "$partition" macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv
    ls "$out"/cells/*.v
} > "$out/files.f"

# The stuck bits go into one plusarg, which the macro models split at commas
if [ ${#planted[@]} -gt 0 ]; then
    plusargs+=("+stuck_bit=$(IFS=,; echo "${planted[*]}")")
fi

# SIMULATION
# Four states from X, zero delay: -nospecify drops the models' paths and
# timing checks, and their delayed inputs then follow the pins.
start=$(date +%s.%N)
timeout "${BIST_NETLIST_TIMEOUT:-900}" poppy sim -f "$out/files.f" --top rxdk_bist_tb \
    --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4 \
    +period_ns=1 "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
grep -E ': (warning|error):' "$out/sim.log" > "$out/messages.txt"
printf 'simulator exit %d after %s s, log %s\n' $status "$seconds" "$out/sim.log"

# REPORT
report_args=()
for request in "${planted[@]}"; do
    report_args+=(--planted "$request")
done
grep -vE ': (warning|error):' "$out/sim.log" > "$out/transcript.txt"
python3 scripts/bist_report.py --transcript "$out/transcript.txt" --top "$top" --partition "$partition" \
    --simulator-exit $status --simulator-messages "$out/messages.txt" --name "$(basename "$out")" \
    --out "$out" "${report_args[@]}"
