#!/bin/sh
# Builds and runs the deskew and combine unit testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/frontend/deskew_combine}
mkdir -p "$out"
python3 "$root/tests/unit/deskew_combine/make_vectors.py" "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
  --no-sched-zero-delay -j 4 --Mdir "$out/obj" --top-module deskew_combine_tb \
  "$root/rtl/deskew_combine_store.sv" "$root/rtl/deskew_combine.sv" \
  "$root/tests/unit/deskew_combine/deskew_combine_tb.sv" > "$out/build.log" 2>&1
"$out/obj/Vdeskew_combine_tb" +vectors="$out" | tee "$out/run.log"
grep -q "DESKEW_COMBINE PASS" "$out/run.log"
