#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench.sh
# Build the testbench once and run every bench run
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb}
jobs=${BENCH_JOBS:-4}
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log "$build"/logs/*.wall

# ============================================================================
# Sources, core period and runs
# ============================================================================

if [[ -f design.json ]]; then
  mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
for name in design["files"] + bench["files"]:
    print(name)
')
  period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
  mapfile -t listed < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
else
  sources=(rtl/*.sv tb/models/*.sv tb/pasilla_ldpc_tb_lane.sv tb/pasilla_ldpc_tb.sv)
  period=0.833
  listed=()
fi

# Extra bench files for a build of its own, such as the sweep report's probe
if [[ -n ${BENCH_EXTRA:-} ]]; then
  read -ra extra <<< "$BENCH_EXTRA"
  sources+=("${extra[@]}")
fi

if [[ $# -gt 0 ]]; then
  runs=("$@")
else
  runs=("${listed[@]}")
fi
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "usage: scripts/bench.sh [\"+test=NAME ...\" ...], or list the runs in design.json" >&2
  exit 2
fi

# ============================================================================
# Kit cells
# ============================================================================

# Kit cells that the RTL instantiates are modelled from their Liberty
# functions, as the sign-off simulation does. The platform's own models carry
# timing-check notifiers that double the run time, so they are only read as
# libraries, for a cell that has no plain function.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python3 - "$build/cells.v" "$platform"/lib/NLDM/*_TT_*.lib* "${sources[@]}" <<'EOF_CELLS'
import gzip
import re
import sys

output = sys.argv[1]
libraries = [path for path in sys.argv[2:] if ".lib" in path]
sources = [path for path in sys.argv[2:] if path.endswith(".sv") or path.endswith(".v")]

used = set()
for path in sources:
    used |= set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", open(path).read()))


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    return text[start:]


modules = []
for path in libraries:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for name in sorted(used):
        found = re.search(r"\bcell \(" + name + r"\)", text)
        if not found:
            continue
        cell = block(text, found.start())
        if "latch_posedge_precontrol" in cell:
            modules.append(f"module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);\n"
                           "  logic state;\n  always_latch if (!CLK) state = ENA | SE;\n"
                           "  assign GCLK = CLK & state;\nendmodule\n")
            used.discard(name)
            continue
        pins = [(pin.group(1), block(cell, pin.start())) for pin in re.finditer(r"\bpin \((\w+)\)", cell)]
        inputs = [pin for pin, body in pins if re.search(r"direction : input", body)]
        outputs = [(pin, re.search(r'function : "([^"]+)"', body)) for pin, body in pins
                   if re.search(r"direction : output", body)]
        if not outputs or not all(function for _, function in outputs):
            continue
        ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin, _ in outputs]
        lines = [f"module {name} ({', '.join(ports)});"]
        for pin, function in outputs:
            expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {pin} = {expression};")
        modules.append("\n".join(lines) + "\nendmodule\n")
        used.discard(name)

with open(output, "w") as file:
    file.write("`timescale 1ns / 1ps\n\n" + "\n".join(modules))
EOF_CELLS

libraries=()
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v; do
  libraries+=(-v "$model")
done

# ============================================================================
# Build
# ============================================================================

start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module pasilla_ldpc_tb -o bench --Mdir "$build/obj" \
  --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${sources[@]}" "$build/cells.v" "${libraries[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" >&2 || tail -5 "$build/build.log" >&2
    echo "bench.sh: the bench does not build, see $build/build.log" >&2
    exit 2
  }
echo "built in $(( $(date +%s) - start )) s"

# ============================================================================
# Runs
# ============================================================================

# A run is named as its plusargs without the plus signs, joined by commas.
run_name() {
  local name=""
  for word in $1; do
    name="${name:+$name,}${word#+}"
  done
  echo "$name"
}

run_one() {
  local args=$1
  local name log began
  name=$(run_name "$args")
  log="$build/logs/$name.log"
  began=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1 || true
  echo "$(date +%s.%N) - $began" | bc > "$log.wall"
}

for args in "${runs[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
  run_one "$args" &
done
wait

# ============================================================================
# Verdicts
# ============================================================================

passed=0
failed=0
total_cpu=0
for args in "${runs[@]}"; do
  name=$(run_name "$args")
  log="$build/logs/$name.log"
  verdict=$(sed -n '/^- .*Verilog \$finish\|^- S i m u l a t i o n/q;p' "$log" | grep -v '^FIGURE \|^\s*$' | tail -1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  cpu=${cpu:-0}
  total_cpu=$(echo "$total_cpu + $cpu" | bc)
  if [[ $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    first=$(grep -m 1 '^ERROR\|%Error\|%Fatal' "$log" || true)
    [[ -n $first ]] && verdict="$verdict | $first"
  fi
  printf '%-24s cpu %6.2f s  wall %6.2f s  %s\n' "$name" "$cpu" "$(cat "$log.wall")" "$verdict"
  grep '^FIGURE \|^SWEEP lane ' "$log" | sed 's/^/    /' || true
done

echo "total cpu $total_cpu s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
