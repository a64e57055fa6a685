#!/bin/sh
# Proves a layout netlist equal to the RTL. The environment carries DESIGN_TOP,
# RTL_FILES, SETUP_TCL, NETLIST, STAGES_DIR, WORK_DIR and CLOCKS.
set -e

# The checker refuses paths through links, so the real folder is used.
work=$(realpath "$WORK_DIR")
mkdir -p "$work/inputs"
rm -rf "$work/inputs/stages"
cp -r "$STAGES_DIR" "$work/inputs/stages"

# LIBRARIES
libs=$(printf 'source %s\nputs [join [concat $synth_cell_libs $macro_libs(slow)] " "]\n' "$SETUP_TCL" | tclsh)
lib_flags=""
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# REFERENCE
# Scan is held off in the check, so the scan outputs leave both designs.
gatesyn ref --top "$DESIGN_TOP" $lib_flags --remove-port scan_out \
    --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" $RTL_FILES

# NETLIST WITHOUT SCAN OUTPUTS
sed -e '/^module /,/);/{/^ *scan_out,$/d;s/^\( *\)scan_out);$/\1);/}' \
    -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
    "$NETLIST" > "$work/inputs/net.v"
if grep -q '^ *output .*scan_out' "$work/inputs/net.v"; then
    echo "equiv: scan_out is still a port of the netlist copy" >&2
    exit 1
fi

# JOB
clock_list=""
for clock in $CLOCKS; do
    clock_list="$clock_list${clock_list:+, }'$clock'"
done
cat > "$work/inputs/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: 8
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config inputs/job.yaml
