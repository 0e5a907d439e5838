#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Build and run the defect_locator unit testbench
# ----------------------------------------------------------------------------
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/defect_locator}
mkdir -p "$work"
python3 "$here/make_cases.py" "$work"
verilator --binary --timing --assert -Wno-fatal -j 4 \
  --top-module defect_locator_tb -Mdir "$work/obj" -o defect_locator_tb \
  "$root/rtl/defect_locator_window.sv" "$root/rtl/defect_locator_map.sv" "$root/rtl/defect_locator.sv" \
  "$here/defect_locator_tb.sv" > "$work/build.log"
"$work/obj/defect_locator_tb" +cases="$work" +verilator+seed+${SEED:-1}
