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

# Undriven nets and z would also pass as don't care below, so the job stops
# on them. The x that the RTL leaves open are listed for review.
if grep -qE '^(undriven|z) ' "$work/findings.txt"; then
    grep -E '^(undriven|z) ' "$work/findings.txt" >&2
    echo "equiv: the reference has undriven or z nets, see $work/findings.txt" >&2
    exit 4
fi
grep -E '^(x|full_case|parallel_case) ' "$work/findings.txt" || true

# Proof settings
# The reference holds x where the RTL leaves a value open (reads past the
# end of a table, choices where no arm is taken), so golden_x is dont_care.
# Under golden_x: free no relation between the registers is found and the
# run ends with no answer. No reset is assumed, so the proof holds from any
# power-up. A layout netlist has scan chains and gates whose test enable is
# test_mode: EQUIV_CONSTANTS then holds scan_en and test_mode at 0, as in
# functional mode.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pasilla_ldpc'
verilog_design2_top: 'pasilla_ldpc'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, rclk0, rclk1, rclk2, rclk3, scan_clk]
control_rule: off
${EQUIV_CONSTANTS:+constants: {$EQUIV_CONSTANTS\}}
hints: ['$stages']
budget_wall_s: ${EQUIV_WALL_S:-900}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
