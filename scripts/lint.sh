#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lint.sh
# Lint and elaboration of the whole RTL
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lint}
platform=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7
mkdir -p "$build"
cd "$root"

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
macros=(fakeram7_256x256 fakeram_256x128 fakeram7_256x32)
failed=0

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

# Kit cell models and macro models are read, but only the RTL is judged
cat > "$build/waivers.vlt" <<VLT
\`verilator_config
lint_off -file "$platform/*"
lint_off -file "*tb/models/*"
VLT

cells=("$platform"/verilog/stdcell/*.v)
models=()
for macro in "${macros[@]}"; do
  models+=("tb/models/$macro.sv")
done

verilator --lint-only -Wall --timescale 1ns/1ps --top-module "$top" \
  "$build/waivers.vlt" "${files[@]}" "${models[@]}" "${cells[@]}" \
  > "$build/verilator.log" 2>&1
status=$?
# Parse-time notes on the kit models (specify blocks) are not the RTL's
grep '^%\(Warning\|Error\)' "$build/verilator.log" \
  | grep -v -e "$platform/" -e 'tb/models/' -e '^%Error: Exiting due to' > "$build/verilator.rtl.log"
warnings=$(wc -l < "$build/verilator.rtl.log")
if [ "$warnings" -ne 0 ] || { [ "$status" -ne 0 ] && ! grep -q '^%Error: Exiting due to [0-9]* warning' "$build/verilator.log"; }; then
  head -40 "$build/verilator.rtl.log"
  echo "FAIL verilator: $warnings messages, see $build/verilator.log"
  failed=1
else
  echo "PASS verilator"
fi

# ----------------------------------------------------------------------------
# Yosys
# ----------------------------------------------------------------------------

# Macros and kit cells come in as black boxes from their Liberty views
libraries=""
for macro in "${macros[@]}"; do
  libraries+="read_liberty -lib $platform/lib/NLDM/$macro.lib; "
done
for library in "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*; do
  libraries+="read_liberty -lib $library; "
done

# Latches are never wanted. Asynchronous resets belong to the reset
# synchronizers alone.
TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "
  $libraries
  read_slang --ignore-assertions --top $top ${files[*]}
  hierarchy -check -top $top
  proc
  select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
  select -assert-none t:\$adff t:\$adffe %u t:\$aldff %u t:\$aldffe %u t:\$dffsr %u t:\$dffsre %u n:*reset_sync* %d
  check -assert
  stat
" > /dev/null 2>&1
if [ $? -ne 0 ]; then
  grep -i -B2 -A4 'error' "$build/yosys.log" | head -40
  echo "FAIL yosys: see $build/yosys.log"
  failed=1
else
  echo "PASS yosys"
fi

exit $failed
