#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a flat netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 32
SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(CK)?INV")

NAME = r"(?:\\\S+ |[\w$]+(?:\[\d+\])?)"
INSTANCE = re.compile(r"^ (\w+) (" + NAME + r") ?\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((" + NAME + r"|[^()]*)\)")
ASSIGN = re.compile(r"^ assign (" + NAME + r") ?= (" + NAME + r") ?;$", re.M)
OUTPUT = re.compile(r"\boutput\s+(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)")


def clean(name):
    return name.strip()


class Netlist:
    def __init__(self, path, models):
        text = open(path).read()
        self.text = text
        self.outputs = {}
        for model in models:
            for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", open(model).read(), re.S):
                self.outputs[module.group(1)] = set(OUTPUT.findall(module.group(2)))

        self.inputs = set()
        for declaration in re.finditer(r"^ input (?:\[(\d+):(\d+)\] )?(\w+);", text[:text.index("\n wire ")], re.M):
            high, low, port = declaration.groups()
            if high is None:
                self.inputs.add(port)
            else:
                self.inputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))

        self.assigns = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
        self.instances = {}
        self.drivers = {}
        for found in INSTANCE.finditer(text):
            master, name, body = found.group(1), clean(found.group(2)), found.group(3)
            pins = {pin: clean(net) for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins, found.start(3), found.end(3))
            for pin in self.outputs.get(master, ()):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)

    def scan_flops(self):
        return [name for name, (master, _, _, _) in self.instances.items() if SCAN_FLOP.match(master)]

    # Walks back from a net through buffers and inverters, and through scan
    # flops from QN to SI where flops is given. Returns the port reached, the
    # inversions and the flops from the input side, or raises on anything else.
    def trace(self, net, flops=None):
        inversions = 0
        visited = set()
        while True:
            if net in self.inputs:
                return net, inversions, flops
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                raise LookupError(f"net {net} has no driver")
            name, pin = self.drivers[net]
            if name in visited:
                raise LookupError(f"loop through {name}")
            visited.add(name)
            master, pins, _, _ = self.instances[name]
            if flops is not None and SCAN_FLOP.match(master) and pin == "QN":
                flops.insert(0, name)
                inversions += 1
                net = pins.get("SI", "")
            elif BUFFER.match(master) and "A" in pins:
                net = pins["A"]
            elif INVERTER.match(master) and "A" in pins:
                inversions += 1
                net = pins["A"]
            else:
                raise LookupError(f"net {net} is driven by {master} {name}.{pin}")


def chains(netlist):
    found = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        try:
            start, inversions, flops = netlist.trace(port, [])
            if start != f"scan_in[{chain}]":
                raise LookupError(f"it starts at {start}")
            found[chain] = (flops, inversions % 2, None)
        except LookupError as fault:
            found[chain] = ([], 0, str(fault))
    return found


def read_report(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"scan chain\s+(\d+)\s+\w+\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if len(lengths) != CHAINS:
        raise ValueError(f"{path}: {len(lengths)} chain lines, not {CHAINS}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain list written for the testbench")
    parser.add_argument("--report", help="stitch log with the chain lengths that were built")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    traced = chains(netlist)
    faults = []

    # Chain list and structure
    with open(arguments.chains, "w") as file:
        file.write("# chain  flops  inverted\n")
        for chain, (flops, inverted, fault) in traced.items():
            file.write(f"{chain} {len(flops)} {inverted}\n")
            if fault:
                faults.append(f"chain {chain} does not trace back to scan_in[{chain}]: {fault}")

    # Every scan flop on exactly one chain
    owner = {}
    for chain, (flops, _, _) in traced.items():
        for flop in flops:
            if flop in owner:
                faults.append(f"{flop} lies on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    scan_flops = netlist.scan_flops()
    missing = [flop for flop in scan_flops if flop not in owner]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no intact chain, such as {missing[0]}")

    # Scan enable of every chain flop
    disabled = []
    for flop in owner:
        _, pins, _, _ = netlist.instances[flop]
        try:
            port, inversions, _ = netlist.trace(pins.get("SE", ""))
            if port != "scan_en" or inversions % 2:
                raise LookupError(f"SE comes from {'inverted ' if inversions % 2 else ''}{port}")
        except LookupError as fault:
            disabled.append(f"{flop}: {fault}")
    if disabled:
        faults.append(f"{len(disabled)} chain flops miss scan_en, such as {disabled[0]}")

    if arguments.report:
        built = read_report(arguments.report)
        for chain, (flops, _, fault) in traced.items():
            if not fault and len(flops) != built[chain]:
                faults.append(f"chain {chain} has {len(flops)} flops, the stitch built {built[chain]}")

    print(f"{len(scan_flops)} scan flops, {len(owner)} on chains")
    print("chain  flops  polarity")
    for chain, (flops, inverted, fault) in traced.items():
        print(f"{chain:5d}  {len(flops):5d}  {'inverted' if inverted else 'same':8s}" + ("  not traced" if fault else ""))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS chain structure")


if __name__ == "__main__":
    main()
