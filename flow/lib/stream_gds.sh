#!/bin/sh
# Streams a stage's DEF to GDS with KLayout, the platform's layer map and the
# cells' own GDS. The environment carries SETUP_TCL, DESIGN_TOP, DEF and GDS.
set -e

# SETTINGS
settings=$(printf '%s\n' "source $SETUP_TCL" \
    'puts "platform_dir=$platform_dir"' \
    'puts "klayout_tech=$klayout_tech"' \
    'puts "lefs=\"[join [concat $tech_lef $cell_lefs $macro_lefs] { }]\""' \
    'puts "cell_gds=\"[join $cell_gds { }]\""' \
    'puts "allow_empty=\"[join $gds_allow_empty |]\""' | tclsh)
eval "$settings"

# TECHNOLOGY
# KLayout finds the LEF files relative to the DEF's folder, so a run-time copy
# of the platform's technology names them from there.
def_dir=$(dirname "$DEF")
work=$(dirname "$GDS")/gds_work
mkdir -p "$work"
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$klayout_tech" \
    --output "$work/klayout.lyt" --lef-files $lefs --reference-dir "$def_dir"

# STREAM
GDS_ALLOW_EMPTY="$allow_empty" klayout -zz -rd design_name="$DESIGN_TOP" -rd in_def="$DEF" \
    -rd in_files="$cell_gds" -rd seal_file="" -rd out_file="$GDS" \
    -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
