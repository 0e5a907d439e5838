#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_cells.py
# Simulation models of a netlist's cells from Liberty
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
parser.add_argument("--vt", nargs="+", default=["RVT", "LVT"])
arguments = parser.parse_args()

libraries = []
for vt in arguments.vt:
    libraries += sorted(glob.glob(os.path.join(arguments.platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_TT_*.lib*")))
if not libraries:
    sys.exit(f"scan_cells.py: no typical Liberty files in {arguments.platform}")

used = set()
connected = set()
for master, empty in re.findall(r"^ (\w+_ASAP7_75t_\w+) (?:\\\S+ |\S+) ?\((\)?)", open(arguments.netlist).read(), re.M):
    used.add(master)
    if not empty:
        connected.add(master)


def block(text, start):
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, text.index("{", start)):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return text[start:brace.end()]
    raise ValueError("unbalanced braces")


def attribute(body, name):
    found = re.search(r"(?<![\w])" + name + r'\s*:\s*"?([^";]+)"?\s*;', body)
    return found.group(1).strip() if found else None


def expression(function):
    if function in ("0", "1"):
        return "1'b" + function
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# Top-level groups of a cell, so that a pin's timing arcs stay out of it
def groups(cell, kind):
    inner = cell[cell.index("{") + 1:]
    found = []
    depth = 0
    for match in re.finditer(r"[{}]|\b" + kind + r"\s*\(([^)]*)\)\s*\{", inner):
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
        elif depth == 0:
            found.append((match.group(1), block(inner, match.start())))
            depth += 1
    return found


def model(name, cell):
    pins = [(pin, body) for pin, body in groups(cell, "pin")]
    inputs = [pin for pin, body in pins if attribute(body, "direction") == "input"]
    outputs = [(pin, attribute(body, "function") or attribute(body, "state_function"))
               for pin, body in pins if attribute(body, "direction") == "output"]
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin, _ in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    # The clock gate's state table is a latch open while CLK is low.
    if "latch_posedge_precontrol" in cell:
        lines += ["  reg IQ;",
                  "  always_latch if (!CLK) IQ = ENA | SE;"]

    for variables, body in groups(cell, "ff"):
        state, complement = [word.strip() for word in variables.split(",")]
        clock = attribute(body, "clocked_on")
        clear = attribute(body, "clear")
        preset = attribute(body, "preset")
        lines.append(f"  reg {state};")
        if any(re.search(r"\b" + complement + r"\b", function or "") for _, function in outputs):
            lines.append(f"  wire {complement} = ~{state};")
        if not re.fullmatch(r"\w+", clock):
            lines.append(f"  wire clocked = {expression(clock)};")
            clock = "clocked"
        edges = [f"posedge {clock}"]
        if clear:
            lines.append(f"  wire cleared = {expression(clear)};")
            edges.append("posedge cleared")
        if preset:
            lines.append(f"  wire preset = {expression(preset)};")
            edges.append("posedge preset")
        lines.append(f"  always @({' or '.join(edges)})")

        # clear_preset_var1 names the state while both are active, so that
        # side is tested first.
        branches = []
        if clear:
            branches.append(f"if (cleared) {state} <= 1'b0;")
        if preset:
            branches.append(f"if (preset) {state} <= 1'b1;")
        if clear and preset and attribute(body, "clear_preset_var1") == "H":
            branches.reverse()
        branches.append(f"{state} <= {expression(attribute(body, 'next_state'))};")
        lines.append("    " + "\n    else ".join(branches))

    if groups(cell, "latch") or (groups(cell, "statetable") and "latch_posedge_precontrol" not in cell):
        raise ValueError(f"{name}: no model for its latch or state table")
    for pin, function in outputs:
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines) + "\nendmodule\n"


modules = []
for path in libraries:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for found in re.finditer(r"\bcell \((\w+)\)", text):
        name = found.group(1)
        if name in used:
            modules.append(model(name, block(text, found.start())))
            used.discard(name)

# Tap, fill and decap cells have no Liberty view and no pins.
for name in sorted(used):
    if name not in connected:
        modules.append(f"module {name} ();\nendmodule\n")
        used.discard(name)

if used:
    sys.exit(f"scan_cells.py: no Liberty cell for {', '.join(sorted(used))}")

with open(arguments.output, "w") as file:
    file.write("`timescale 1ns / 1ps\n\n" + "\n".join(modules))
print(f"{len(modules)} cell models written to {arguments.output}")
