#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the smoke test of the integrated block
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/pasilla_ldpc}

cd "$root"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv)
cells=("${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/*.v)

mkdir -p "$build"

# The kit models RVT cells only. LVT cells that the RTL instantiates get a
# copy of their RVT model under the LVT name.
: > "$build/cells_lvt.v"
for cell in $(grep -ho '\b\w*_ASAP7_75t_L\b' "${files[@]}" | sort -u); do
  awk -v name="${cell%_L}_R" '$1 == "module" && $2 == name {keep = 1} keep {print} keep && $1 == "endmodule" {keep = 0}' \
    "${cells[@]}" | sed "s/\b${cell%_L}_R\b/$cell/" >> "$build/cells_lvt.v"
done
cells+=("$build/cells_lvt.v")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module smoke_tb --Mdir "$build" \
  tests/unit/pasilla_ldpc/smoke_tb.sv "${files[@]}" "${models[@]}" "${cells[@]}" \
  > "$build/build.log" 2>&1 || { grep -m 20 '%Error' "$build/build.log"; exit 1; }
"$build/Vsmoke_tb"
