#!/bin/sh
# Builds and runs the soft detector unit testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/frontend/map_detector}
mkdir -p "$out"
python3 "$root/tests/unit/map_detector/make_vectors.py" "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
  --no-sched-zero-delay -j 4 --Mdir "$out/obj" --top-module map_detector_tb \
  "$root"/rtl/map_detector*.sv \
  "$root/tests/unit/map_detector/map_detector_tb.sv" > "$out/build.log" 2>&1
"$out/obj/Vmap_detector_tb" +vectors="$out" | tee "$out/run.log"
grep -q "MAP_DETECTOR PASS" "$out/run.log"
