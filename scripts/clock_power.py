#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_power.py
# Power, count and area of the clock network from the sign-off power table
# ----------------------------------------------------------------------------
"""Sums the sign-off's power of each instance over the cells of the clock
network (tree buffers and inverters, clock gates, clock muxes), which the
clock polarity report lists, and sets it beside the block's total.

An instance's switching power is that of the net it drives, so the clock
cells' switching power is the power of the clock nets; the clock pins of
the registers and macros count with those cells, not with the network.

usage: clock_power.py POWER_TSV POLARITY_REPORT LABEL [LABEL ...] --out FILE
with POWER_TSV and POLARITY_REPORT given once for each LABEL, in order.
"""

import argparse
import sys

KINDS = ("buffer", "inverter", "gate", "mux")


def read_cells(path):
    cells = {}
    verdict = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell":
                if len(fields) != 5 or fields[3] not in KINDS:
                    raise SystemExit(f"{path}: unparsed line: {line.strip()}")
                cells[fields[1]] = (fields[2], fields[3], float(fields[4]))
            elif fields[0] == "clock-polarity:":
                verdict = fields[1].rstrip(",")
    if verdict is None or not cells:
        raise SystemExit(f"{path}: no cells or no verdict line, the report did not finish")
    return cells


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().split()
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise SystemExit(f"{path}: header {header}, expected {expected}")
        for line in stream:
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
            power[fields[0]] = tuple(float(value) for value in fields[2:])
    if not power:
        raise SystemExit(f"{path}: no instances")
    return power


def table(label, power, cells):
    missing = [name for name in cells if name not in power and name.replace("\\", "") not in power]
    if missing:
        raise SystemExit(f"{label}: {len(missing)} clock cells have no power, first {missing[0]}")
    rows = []
    totals = [0.0] * 4
    for kind in KINDS:
        names = [name for name, entry in cells.items() if entry[1] == kind]
        sums = [0.0] * 4
        for name in names:
            values = power.get(name, power.get(name.replace("\\", "")))
            sums = [a + b for a, b in zip(sums, values)]
        totals = [a + b for a, b in zip(totals, sums)]
        area = sum(cells[name][2] for name in names)
        rows.append((kind, len(names), area, sums))
    block = [sum(values[i] for values in power.values()) for i in range(4)]
    return rows, totals, block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("entries", nargs="+", help="LABEL POWER_TSV POLARITY_REPORT, repeated")
    options = parser.parse_args()
    if len(options.entries) % 3:
        raise SystemExit("entries come in threes: LABEL POWER_TSV POLARITY_REPORT")
    lines = ["Clock network power at the typical corner, on the sign-off's workload (mW), with count and area", ""]
    header = f"{'layout':<14} {'cells':<9} {'count':>6} {'area um2':>9} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}"
    lines += [header, "-" * len(header)]
    for index in range(0, len(options.entries), 3):
        label, power_path, cells_path = options.entries[index:index + 3]
        rows, totals, block = table(label, read_power(power_path), read_cells(cells_path))
        for kind, count, area, sums in rows:
            lines.append(f"{label:<14} {kind:<9} {count:>6} {area:>9.1f} " + " ".join(
                f"{value * 1e3:>{width}.2f}" for value, width in zip(sums, (9, 9, 8, 8))))
        count = sum(row[1] for row in rows)
        area = sum(row[2] for row in rows)
        lines.append(f"{label:<14} {'network':<9} {count:>6} {area:>9.1f} " + " ".join(
            f"{value * 1e3:>{width}.2f}" for value, width in zip(totals, (9, 9, 8, 8))))
        lines.append(f"{label:<14} {'all cells':<9} {'':>6} {'':>9} " + " ".join(
            f"{value * 1e3:>{width}.2f}" for value, width in zip(block, (9, 9, 8, 8))))
        lines.append(f"{label:<14} share of all cells' power: {100 * totals[3] / block[3]:.1f}%")
        lines.append("")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
