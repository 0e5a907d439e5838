#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xprop.sh
# Poppy four-state power-up reset simulation
# ----------------------------------------------------------------------------
# usage: tools/xprop.sh WORK_DIR rtl|NETLIST [rtl/FILE.sv=REPLACEMENT ...]
set -euo pipefail

work=$(realpath -m "$1")
design=$2
shift 2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-2}

rm -rf "$work"
mkdir -p "$work/cells" "$work/logs"

# ============================================================================
# Sources
# ============================================================================

mapfile -t models < <(python3 -c '
import json
for name in json.load(open("design.json"))["bench"]["files"]:
    if name.startswith("tb/models/"):
        print(name)
')

if [[ $design == rtl ]]; then
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  for swap in "$@"; do
    original=${swap%%=*}
    replacement=$(realpath "${swap#*=}")
    found=0
    for index in "${!sources[@]}"; do
      if [[ ${sources[$index]} == "$original" ]]; then
        sources[$index]=$replacement
        found=1
      fi
    done
    if [[ $found -eq 0 ]]; then
      echo "xprop.sh: $original is not an RTL file of design.json" >&2
      exit 2
    fi
  done
else
  # The netlist is rebuilt by synthesis at any time, so the run takes a copy.
  cp "$design" "$work/netlist.v"
  sources=("$work/netlist.v")
fi

# The kit has simulation models for RVT cells only. The LVT cells have the
# same functions, so their models are the RVT files under the LVT names.
libraries=()
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$model")
  cp "$model" "$work/cells/$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/${name/_RVT_/_LVT_}"
done
for model in "$work"/cells/*.v; do
  libraries+=(-v "$model")
done

# ============================================================================
# Runs
# ============================================================================

# Lane clocks at the nominal 750 MHz, then spread over 375 to 750 MHz
runs=(
  "nominal +rclk0_ps=1333 +rclk1_ps=1333 +rclk2_ps=1333 +rclk3_ps=1333"
  "mixed +rclk0_ps=1333 +rclk1_ps=1600 +rclk2_ps=2000 +rclk3_ps=2667"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name plusargs <<< "$run"
  log=$work/logs/$name.log
  began=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
    --cache "$work/cache" -timeout 50000000 --error-exit 0 \
    -top pasilla_ldpc_xprop_tb \
    "${sources[@]}" "${models[@]}" tb/pasilla_ldpc_xprop_tb.sv "${libraries[@]}" \
    $plusargs > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $began" | bc)

  if ! grep -q '^core .* ps, lanes' "$log"; then
    grep -m 5 -i 'error' "$log" >&2 || tail -5 "$log" >&2
    echo "xprop.sh: the simulation does not build, see $log" >&2
    exit 2
  fi

  # The RTL's assertions are disabled by the domain reset, which is itself
  # unknown on the first two core edges, so they fire there. A failure before
  # the checks start is listed as a note, and one after it fails the run.
  start=$(sed -n 's/^checks start at \([0-9.]*\) ps$/\1/p' "$log")
  start=${start:-0}
  awk -v start="$start" '
    /\[ProcAssertFail\]/ { assertion = $2; next }
    assertion != "" && /Time:/ {
      if ($2 + 0 < start + 0) early++; else { late++; if (late <= 5) print "  assertion " assertion " at " $2 " ps" }
      assertion = ""
    }
    END { printf "early %d\nlate %d\n", early, late }
  ' "$log" > "$work/logs/$name.assertions"
  early=$(sed -n 's/^early //p' "$work/logs/$name.assertions")
  late=$(sed -n 's/^late //p' "$work/logs/$name.assertions")
  others=$(grep -E '^(ERROR|FATAL|Error|Fatal)' "$log" | grep -vc '\[ProcAssertFail\]\|^ERROR [0-9]' || true)

  verdict=$(grep -E '^XPROP (PASS|FAIL)$' "$log" | tail -1 || true)
  summary=$(grep '^checked ' "$log" | tail -1 || true)
  if [[ $verdict == "XPROP PASS" && $late -eq 0 && $others -eq 0 ]]; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-8s %-4s %6.1f s  %s\n' "$name" "$result" "$seconds" "${summary:-no summary, run ended early}"
  printf '         %s assertion failures before the checks start, %s after, %s other errors\n' "$early" "$late" "$others"
  grep -m 5 '^ERROR [0-9]' "$log" | sed 's/^/         /' || true
  grep '^  assertion ' "$work/logs/$name.assertions" | sed 's/^  /         /' || true
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
