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
cells=("${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"/platforms/asap7/verilog/stdcell/*.v)

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module smoke_tb --Mdir "$build" \
  tests/unit/pasilla_ldpc/smoke_tb.sv "${files[@]}" "${models[@]}" "${cells[@]}" \
  > "$build/build.log" 2>&1 || { grep -m 20 '%Error' "$build/build.log"; exit 1; }
"$build/Vsmoke_tb"
