#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Build and run the bm_output unit testbench
# ----------------------------------------------------------------------------
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/bm_output}
mkdir -p "$work"
verilator --binary --timing --assert -Wno-fatal -j 4 \
  --top-module bm_output_tb -Mdir "$work" -o bm_output_tb \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/rtl/clock_gate.sv" "$root/rtl/bm_output.sv" "$here/bm_output_tb.sv" > "$work/build.log"
"$work/bm_output_tb" +verilator+seed+${SEED:-1}
