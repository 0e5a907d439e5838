#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Build and run the llr_store unit testbench
# ----------------------------------------------------------------------------
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/llr_store}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# The clock gates need the kit's sequential cell models. Function splitting
# stays off, because Verilator 5.046 otherwise moves a fork of the test
# sequence away from its sync variable and the C++ does not compile.
verilator --binary --timing --assert -j 4 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module llr_store_tb -Mdir "$work" -o llr_store_tb \
  "$root"/rtl/llr_store_word_map.sv \
  "$root"/rtl/llr_store_page_table.sv \
  "$root"/rtl/llr_store_page_pool.sv \
  "$root"/rtl/llr_store_slot_control.sv \
  "$root"/rtl/llr_store_collect.sv \
  "$root"/rtl/llr_store_queue.sv \
  "$root"/rtl/llr_store_status_queue.sv \
  "$root"/rtl/llr_store_read_path.sv \
  "$root"/rtl/llr_store.sv \
  "$root"/rtl/clock_gate.sv \
  "$root"/rtl/sram_256x256.sv \
  "$root"/rtl/sram_256x32.sv \
  "$root"/tb/models/fakeram7_256x256.sv \
  "$root"/tb/models/fakeram7_256x32.sv \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v \
  "$here/llr_store_tb.sv" > "$work/build.log" 2>&1 || { grep -m 20 '%Error' "$work/build.log"; exit 1; }
"$work/llr_store_tb" +verilator+seed+${SEED:-1} +seed=${SEED:-0}
