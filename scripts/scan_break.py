#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_break.py
# Netlist copy with one scan input moved to another chain
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, chains  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--chain", type=int, default=9)
parser.add_argument("--source", type=int, default=10)
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist, arguments.models)
traced = chains(netlist)
for chain in (arguments.chain, arguments.source):
    if traced[chain][2]:
        sys.exit(f"scan_break.py: chain {chain} does not trace: {traced[chain][2]}")

# The middle flop of the chain takes its scan input from the middle flop of
# the source chain, as a stitch to the wrong neighbour would.
victim = traced[arguments.chain][0][len(traced[arguments.chain][0]) // 2]
donor = traced[arguments.source][0][len(traced[arguments.source][0]) // 2]
_, victim_pins, start, end = netlist.instances[victim]
_, donor_pins, _, _ = netlist.instances[donor]


def spelled(net):
    return net + " " if net.startswith("\\") else net


old = f".SI({spelled(victim_pins['SI'])})"
new = f".SI({spelled(donor_pins['QN'])})"
body = netlist.text[start:end]
if body.count(old) != 1:
    sys.exit(f"scan_break.py: {victim} has no single {old}")

with open(arguments.output, "w") as file:
    file.write(netlist.text[:start] + body.replace(old, new) + netlist.text[end:])
print(f"{victim} on chain {arguments.chain}: SI moved from {victim_pins['SI']} to {donor_pins['QN']} on chain {arguments.source}")
