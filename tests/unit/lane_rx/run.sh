#!/bin/sh
# Builds and runs the lane receiver unit testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/frontend/lane_rx}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
  --no-sched-zero-delay -j 4 --Mdir "$out" --top-module lane_rx_tb \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/lane_rx.sv" \
  "$root/tests/unit/lane_rx/lane_rx_tb.sv" > "$out/build.log" 2>&1
"$out/Vlane_rx_tb" | tee "$out/run.log"
grep -q "LANE_RX PASS" "$out/run.log"
