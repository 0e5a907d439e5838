#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh
# eqcheck proof of a netlist against the RTL
# ----------------------------------------------------------------------------
# usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
root=$(pwd)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM

# Libraries at the slow corner, macros last
libs=()
for vt in $CELL_VT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=($(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1))
    done
done
for macro in $MACRO_NAMES; do
    libs+=($lib_dir/$macro.lib)
done

# eqcheck refuses links and inputs in its own folder: the inputs go one
# folder below the real working folder.
rm -rf "$work"
mkdir -p "$work/in"
# Scan outputs exist only in the layout (the RTL ties them low), so they are
# taken off both designs and left as inner nets of the netlist.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+\[31:0\]\s+scan_out\s*;", "wire [31:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

gatesyn ref --top pasilla_ldpc "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $files > "$work/ref.log" 2>&1

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pasilla_ldpc'
verilog_design2_top: 'pasilla_ldpc'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, rclk0, rclk1, rclk2, rclk3, scan_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0, lane0_rst_n: 0, lane1_rst_n: 0, lane2_rst_n: 0, lane3_rst_n: 0}
reset_cycles: 8
hints: ['$stages']
budget_wall_s: ${EQUIV_WALL_S:-2400}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
