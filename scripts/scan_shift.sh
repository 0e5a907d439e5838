#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Shift a pattern through every scan chain of a netlist
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=build/scan_shift
expect=""
report=""
jobs=${SCAN_SHIFT_JOBS:-4}
margin=${SCAN_SHIFT_MARGIN:-300}
seed=${SCAN_SHIFT_SEED:-1}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
read -r -a vts <<< "${CELL_VT:-RVT LVT}"

usage() {
  echo "usage: scripts/scan_shift.sh [--build DIR] [--expect CHAINS] [--report STITCH_LOG] NETLIST" >&2
  exit 2
}

while [[ $# -gt 1 ]]; do
  case $1 in
    --build)  build=$2 ;;
    --expect) expect=$2 ;;
    --report) report=$2 ;;
    *)        usage ;;
  esac
  shift 2
done
[[ $# -eq 1 && -f $1 ]] || usage
netlist=$(realpath "$1")
mkdir -p "$build"
build=$(realpath "$build")
models=("$build/cells.v" "$root"/tb/models/*.sv)

# ============================================================================
# Cell models and chain structure
# ============================================================================

# The models are replaced only on a change, so that Verilator can skip an
# unchanged build.
python3 "$root/scripts/scan_cells.py" "$netlist" "$build/cells.v.new" --platform "$platform" --vt "${vts[@]}" || exit 2
cmp -s "$build/cells.v.new" "$build/cells.v" || mv "$build/cells.v.new" "$build/cells.v"
rm -f "$build/cells.v.new"

structure=0
python3 "$root/scripts/scan_chains.py" "$netlist" --models "${models[@]}" --chains "$build/chains.txt" \
  ${report:+--report "$report"} > "$build/chains.log" 2>&1 || structure=1
grep -E '^(PASS|FAIL) |scan flops' "$build/chains.log"
if [[ $structure -ne 0 ]] && ! grep -q '^FAIL ' "$build/chains.log"; then
  echo "FAIL chain structure not read, see $build/chains.log"
fi

# ============================================================================
# Build
# ============================================================================

# Verilator skips the build while the netlist and the options are the same.
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module scan_shift_tb -o scan_shift --Mdir "$build/obj" \
  -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$root/tb/scan_shift_tb.sv" "$netlist" "${models[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" >&2 || tail -5 "$build/build.log" >&2
    echo "FAIL scan shift testbench does not build, see $build/build.log"
    exit 2
  }
echo "built in $(( $(date +%s) - start )) s"

# ============================================================================
# Shift
# ============================================================================

start=$(date +%s)
"$build/obj/scan_shift" +chains="${expect:-$build/chains.txt}" +margin="$margin" +seed="$seed" \
  +verilator+seed+"$seed" +verilator+rand+reset+2 > "$build/shift.log" 2>&1
shifted=$?
echo "shifted in $(( $(date +%s) - start )) s"
grep -E '^(PASS|FAIL) |^shifted |SCAN SHIFT' "$build/shift.log"
if ! grep -q '^SCAN SHIFT PASS ' "$build/shift.log"; then
  shifted=1
fi

[[ $structure -eq 0 && $shifted -eq 0 ]]
