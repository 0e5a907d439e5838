#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the register port unit testbench
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/reg_port}
mkdir -p "$(dirname "$build")"

cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-ZERODLY \
  --top-module reg_port_tb --Mdir "$build" \
  tests/unit/reg_port/reg_port_tb.sv rtl/reg_port.sv rtl/reg_port_counter.sv rtl/sync_2ff.sv \
  > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
"$build/Vreg_port_tb"
