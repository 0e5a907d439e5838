#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Build and run the ldpc_decoder unit testbench
# ----------------------------------------------------------------------------
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/decoder/unit}
mkdir -p "$work"
python3 "$here/make_cases.py" "$work"
verilator --binary --timing --assert -Wno-fatal -j 4 --x-assign unique --x-initial unique \
  --timescale 1ns/1ps --top-module ldpc_decoder_tb -Mdir "$work/obj" -o ldpc_decoder_tb \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tb/models/fakeram_256x128.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram_256x128.sv" \
  "$root/rtl/ldpc_schedule_rom.sv" \
  "$root/rtl/ldpc_rotator.sv" "$root/rtl/ldpc_cnu.sv" "$root/rtl/ldpc_message_buffer.sv" \
  "$root/rtl/ldpc_extract.sv" "$root/rtl/ldpc_control.sv" "$root/rtl/ldpc_decoder.sv" \
  "$here/ldpc_decoder_tb.sv" > "$work/build.log"
"$work/obj/ldpc_decoder_tb" +cases="$work" +verilator+seed+${SEED:-1} +verilator+rand+reset+2
python3 "$here/check_results.py" "$work"
