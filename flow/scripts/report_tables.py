#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_tables.py
# Gray and clock tree tables over the corners
# ----------------------------------------------------------------------------

import argparse
import os
import sys


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Per-session results
# ----------------------------------------------------------------------------

HEADER_KEYS = ("database", "mode", "corner", "clocks", "parasitics")


def read_session(path):
    """Header and body lines of one session's file, which must be complete."""
    try:
        with open(path) as stream:
            lines = [line.split() for line in stream if line.strip()]
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    header = {}
    body = []
    ended = False
    for fields in lines:
        if ended:
            raise Unparsed(f"{path}: lines after the end")
        if fields[0] == "end":
            ended = True
        elif fields[0] in HEADER_KEYS:
            header[fields[0]] = " ".join(fields[1:])
        else:
            body.append(fields)
    if not ended:
        raise Unparsed(f"{path}: no end line, the session did not finish")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise Unparsed(f"{path}: no {', '.join(missing)} line")
    return header, body


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{where}: '{text}' is not a number")


def conditions(sessions):
    databases = {header["database"] for header, _ in sessions}
    if len(databases) != 1:
        raise Unparsed(f"sessions of several databases: {' '.join(sorted(databases))}")
    lines = [f"database  {databases.pop()}"]
    for header, _ in sessions:
        label = f"{header['mode']} {header['corner']}"
        lines.append(f"{label:<12} clocks {header['clocks']}, parasitics from {header['parasitics']}")
    return lines


def aligned(rows, right):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


# ----------------------------------------------------------------------------
# Gray pointers
# ----------------------------------------------------------------------------

def gray_tables(options):
    sessions = [read_session(path) for path in options.results]
    corners = [header["corner"] for header, _ in sessions]
    if sorted(corners) != sorted(options.corners):
        raise Unparsed(f"corners {' '.join(corners)} read, {' '.join(options.corners)} expected")

    misses = []
    for header, _ in sessions:
        if header["mode"] != "func":
            misses.append(f"{header['corner']}: mode {header['mode']}, the pointers cross in func")

    # Bits by bus and corner
    found = {}
    notes = {}
    for header, body in sessions:
        corner = header["corner"]
        for fields in body:
            if fields[0] == "bit" and len(fields) == 12:
                lane, side, bit = fields[1], fields[2], int(fields[3])
                found[(lane, side, corner, bit)] = {
                    "launch": fields[4],
                    "capture": fields[5],
                    "earliest": number(fields[7], corner),
                    "latest": number(fields[8], corner),
                    "delay": number(fields[9], corner),
                    "launch_flop": fields[10],
                    "capture_flop": fields[11],
                }
            elif fields[0] == "missing" and len(fields) >= 4:
                notes[(fields[1], fields[2], corner, int(fields[3]))] = " ".join(fields[4:])
            else:
                raise Unparsed(f"{corner}: unknown line '{' '.join(fields)}'")

    # Write pointers leave the lane clock, read pointers leave core_clk
    bits = range(options.bits)
    buses = []
    rows = [["bus", "launch", "capture", "corner", "spread"] + [f"bit {bit}" for bit in bits] + ["result"]]
    for lane in options.lanes:
        for side in ("write", "read"):
            lane_clock = f"rclk{lane}"
            launch, capture = (lane_clock, "core_clk") if side == "write" else ("core_clk", lane_clock)
            for corner in options.corners:
                name = f"lane {lane} {side} {corner}"
                entries = [found.get((lane, side, corner, bit)) for bit in bits]
                bus_misses = []
                for bit, entry in zip(bits, entries):
                    if entry is None:
                        reason = notes.get((lane, side, corner, bit), "no such flop")
                        bus_misses.append(f"{name}: bit {bit} not found ({reason})")
                    elif (entry["launch"], entry["capture"]) != (launch, capture):
                        bus_misses.append(f"{name}: bit {bit} crosses from {entry['launch']} to {entry['capture']}")
                    elif entry["delay"] > options.delay:
                        bus_misses.append(f"{name}: bit {bit} delay {entry['delay']:.1f} ps over {options.delay:g} ps")
                measured = [entry for entry in entries if entry is not None]
                spread = None
                if measured:
                    spread = max(entry["latest"] for entry in measured) - min(entry["earliest"] for entry in measured)
                    if spread > options.spread:
                        bus_misses.append(f"{name}: spread {spread:.1f} ps over {options.spread:g} ps")
                misses += bus_misses
                buses.append({"bus": f"lane {lane} {side}", "launch": launch, "capture": capture,
                              "corner": corner, "spread": spread, "entries": entries,
                              "passed": not bus_misses})
                rows.append([f"lane {lane} {side}", launch, capture, corner,
                             "-" if spread is None else f"{spread:.1f}"]
                            + ["-" if entry is None else f"{entry['delay']:.1f}" for entry in entries]
                            + ["FAIL" if bus_misses else "pass"])

    extra = {key[:2] for key in list(found) + list(notes)} - {(lane, side) for lane in options.lanes for side in ("write", "read")}
    for lane, side in sorted(extra):
        misses.append(f"lane {lane} {side}: pointer found but not expected")

    lines = ["Gray pointer crossings", ""]
    lines += conditions(sessions)
    lines += [
        "",
        "Spread is the latest late arrival less the earliest early arrival of a",
        "bus's bits, rising and falling, at the D pins of the first synchronizer",
        "stage, counted from the launching clock's edge at its port. Each bit",
        "column gives the bit's late delay from the clock pin of its pointer flop",
        "to that D pin. Figures are in ps.",
        "",
    ]
    lines += aligned(rows, right=set(range(4, 5 + options.bits)))
    lines += ["", f"bounds: spread {options.spread:g} ps, delay {options.delay:g} ps", ""]
    lines += [f"FAIL {miss}" for miss in misses]
    if misses:
        lines.append(f"gray: FAIL, {len(misses)} misses")
    else:
        lines.append(f"gray: PASS, {2 * len(options.lanes)} buses of {options.bits} bits at {len(options.corners)} corners")
    if options.record:
        write_gray_record(options, sessions, buses, misses)
    return lines, not misses


# ----------------------------------------------------------------------------
# Gray pointer record
# ----------------------------------------------------------------------------

def rst_table(rows, right):
    """A simple reStructuredText table, with the first row as its header."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def write_gray_record(options, sessions, buses, misses):
    database = os.path.relpath(sessions[0][0]["database"])
    bits = range(options.bits)
    title = "Gray pointer buses of the routed block"
    lines = [
        ".. " + "-" * 76,
        ".. " + os.path.basename(options.record),
        ".. Gray pointer arrivals and spreads, generated",
        ".. " + "-" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "This file is generated by ``make gray-record`` (flow/scripts/report_tables.py",
        "from the sessions of flow/scripts/gray_report.tcl) and is not edited by hand.",
        "",
        "1 Conditions",
        "============",
        "",
        "The sessions measured the layout database below, one corner each, in",
        "functional mode with propagated clocks and extracted parasitics.",
        "",
    ]
    rows = [["Item", "Value"],
            ["commit", options.commit],
            ["database", database],
            ["database SHA-256", options.database_sha256]]
    for header, _ in sessions:
        rows.append([f"{header['corner']} corner",
                     f"{header['mode']}, clocks {header['clocks']}, parasitics {header['parasitics']}"])
    lines += rst_table(rows, right=set())
    lines += [
        "",
        "2 Arrivals",
        "==========",
        "",
        "Each bit column gives the late delay from the clock pin of the pointer",
        "flop to the D pin of its first synchronizer flop. The spread is the",
        "latest late arrival less the earliest early arrival of the bus's bits at",
        "those D pins, rising and falling, counted from the launching clock's",
        f"edge at its port. The limits are {options.delay:g} ps of delay and {options.spread:g} ps of",
        "spread at each corner (the specification, section 8). Figures are in ps.",
        "",
    ]
    rows = [["Bus", "Corner"] + [f"Bit {bit}" for bit in bits] + ["Spread", "Result"]]
    for bus in buses:
        rows.append([bus["bus"], bus["corner"]]
                    + ["-" if entry is None else f"{entry['delay']:.1f}" for entry in bus["entries"]]
                    + ["-" if bus["spread"] is None else f"{bus['spread']:.1f}",
                       "pass" if bus["passed"] else "FAIL"])
    lines += rst_table(rows, right=set(range(2, 3 + options.bits)))
    lines += [
        "",
        "3 Worst bits",
        "============",
        "",
        "The worst bit of each bus and corner is listed below with its launching",
        "flop and its first synchronizer flop.",
        "",
    ]
    rows = [["Bus", "Corner", "Bit", "Delay (ps)", "Launching flop", "Synchronizer flop"]]
    for bus in buses:
        measured = [entry for entry in bus["entries"] if entry is not None]
        if not measured:
            rows.append([bus["bus"], bus["corner"], "-", "-", "-", "-"])
            continue
        worst = max(measured, key=lambda entry: entry["delay"])
        rows.append([bus["bus"], bus["corner"], str(bus["entries"].index(worst)), f"{worst['delay']:.1f}",
                     f"``{worst['launch_flop']}``", f"``{worst['capture_flop']}``"])
    lines += rst_table(rows, right={2, 3})
    lines += ["", "4 Result", "========", ""]
    if misses:
        lines += [f"The record fails, with {len(misses)} {'miss' if len(misses) == 1 else 'misses'}:", ""]
        lines += [f"- {miss}" for miss in misses]
    else:
        measured = [(bus, entry) for bus in buses for entry in bus["entries"]]
        worst_bus, worst_entry = max(measured, key=lambda pair: pair[1]["delay"])
        widest = max(buses, key=lambda bus: bus["spread"])
        lines += [
            f"Every bus passes at the {' and '.join(options.corners)} corners. The widest spread is {widest['spread']:.1f} ps",
            f"({widest['bus']}, {widest['corner']} corner), and the worst bit takes {worst_entry['delay']:.1f} ps",
            f"(bit {worst_bus['entries'].index(worst_entry)} of {worst_bus['bus']}, {worst_bus['corner']} corner).",
        ]
    with open(options.record, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

def clock_tables(options):
    sessions = [read_session(path) for path in options.results]
    expected = {}
    for entry in options.clocks:
        mode, _, names = entry.partition("=")
        expected[mode] = names.split(",")
    seen = sorted((header["mode"], header["corner"]) for header, _ in sessions)
    wanted = sorted((mode, corner) for mode in expected for corner in options.corners)
    if seen != wanted:
        raise Unparsed(f"sessions {seen} read, {wanted} expected")

    misses = []
    clocks = {}
    macros = {}
    unclocked = {}
    ideal = set()
    for header, body in sessions:
        mode, corner = header["mode"], header["corner"]
        label = f"{mode} {corner}"
        if header["clocks"] != "propagated":
            misses.append(f"{label}: clocks {header['clocks']}, no clock tree in the database")
            ideal.add((mode, corner))
        for fields in body:
            if fields[0] == "clock" and len(fields) == 3 and fields[2] == "0":
                clocks[(fields[1], mode, corner)] = None
            elif fields[0] == "clock" and len(fields) == 11:
                values = [number(fields[index], label) for index in (3, 5, 7, 9)]
                clocks[(fields[1], mode, corner)] = {
                    "count": int(fields[2]),
                    "late_max": values[0], "late_max_pin": fields[4],
                    "late_min": values[1], "late_min_pin": fields[6],
                    "early_max": values[2], "early_max_pin": fields[8],
                    "early_min": values[3], "early_min_pin": fields[10],
                }
            elif fields[0] == "macro" and len(fields) == 5:
                macros.setdefault(fields[2], {})[(fields[1], mode, corner)] = (number(fields[3], label),
                                                                                number(fields[4], label))
            elif fields[0] == "unclocked" and len(fields) == 2:
                unclocked[(mode, corner)] = int(fields[1])
            else:
                raise Unparsed(f"{label}: unknown line '{' '.join(fields)}'")
        if (mode, corner) not in unclocked:
            raise Unparsed(f"{label}: no unclocked line")

    rows = [["clock", "mode", "corner", "registers", "insertion", "skew", "result"]]
    extremes = [["clock", "mode", "corner", "late", "latest register", "early", "earliest register"]]
    for mode, names in expected.items():
        for name in names:
            for corner in options.corners:
                label = f"{name} {mode} {corner}"
                tree = clocks.get((name, mode, corner))
                if (mode, corner) in ideal:
                    rows.append([name, mode, corner, "-", "-", "-", "FAIL"])
                    continue
                if tree is None:
                    reason = "reaches no register" if (name, mode, corner) in clocks else "is not a clock of the mode"
                    misses.append(f"{label}: {name} {reason}")
                    rows.append([name, mode, corner, "0", "-", "-", "FAIL"])
                    continue
                # Macro clock pins are sinks of the tree like the registers.
                sinks = [pins[(name, mode, corner)] for pins in macros.values() if (name, mode, corner) in pins]
                late_max = max([tree["late_max"]] + [late for _, late in sinks])
                late_min = min([tree["late_min"]] + [late for _, late in sinks])
                early_max = max([tree["early_max"]] + [early for early, _ in sinks])
                early_min = min([tree["early_min"]] + [early for early, _ in sinks])
                insertion = late_max
                skew = max(late_max - late_min, early_max - early_min)
                clock_misses = []
                if insertion > options.insertion:
                    clock_misses.append(f"{label}: insertion {insertion:.1f} ps over {options.insertion:g} ps")
                if skew > options.skew:
                    clock_misses.append(f"{label}: skew {skew:.1f} ps over {options.skew:g} ps")
                misses += clock_misses
                rows.append([name, mode, corner, str(tree["count"]), f"{insertion:.1f}", f"{skew:.1f}",
                             "FAIL" if clock_misses else "pass"])
                extremes.append([name, mode, corner, f"{tree['late_max']:.1f}", tree["late_max_pin"],
                                 f"{tree['early_min']:.1f}", tree["early_min_pin"]])

    lines = ["Clock trees", ""]
    lines += conditions(sessions)
    lines += [
        "",
        "Insertion is the largest late latency from the clock port to a register",
        "or macro clock pin. Skew is the larger of the late and the early latency",
        "ranges over the clock's registers and macros. The register columns below",
        "name the registers alone, and the macro clock pins are listed apart too.",
        "Figures are in ps.",
        "",
    ]
    lines += aligned(rows, right={3, 4, 5})
    lines += ["", f"bounds: insertion {options.insertion:g} ps, skew {options.skew:g} ps", ""]
    lines += ["Registers at the ends of each tree:", ""]
    lines += aligned(extremes, right={3, 5})
    lines += ["", "Registers that no clock reaches: "
              + ", ".join(f"{mode} {corner} {'not measured' if (mode, corner) in ideal else count}"
                          for (mode, corner), count in sorted(unclocked.items())), ""]

    if macros:
        order = [(mode, corner) for mode in expected for corner in options.corners]
        columns = sorted({key for pins in macros.values() for key in pins},
                         key=lambda column: (order.index(column[1:]) if column[1:] in order else len(order), column))
        lines += ["Late latency at the macro clock pins:", ""]
        macro_rows = [["macro clock pin"] + [" ".join(column) for column in columns]]
        for pin in sorted(macros):
            macro_rows.append([pin] + [f"{macros[pin][column][1]:.1f}" if column in macros[pin] else "-"
                                       for column in columns])
        lines += aligned(macro_rows, right=set(range(1, len(columns) + 1)))
        lines.append("")

    lines += [f"FAIL {miss}" for miss in misses]
    if misses:
        lines.append(f"clocks: FAIL, {len(misses)} misses")
    else:
        lines.append(f"clocks: PASS, {sum(len(names) for names in expected.values())} clocks at {len(options.corners)} corners")
    return lines, not misses


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", required=True, type=str.split)
    commands = parser.add_subparsers(dest="table", required=True)

    gray = commands.add_parser("gray")
    gray.add_argument("--spread", required=True, type=float)
    gray.add_argument("--delay", required=True, type=float)
    gray.add_argument("--lanes", required=True, type=str.split)
    gray.add_argument("--bits", required=True, type=int)
    gray.add_argument("--record", help="reStructuredText record to write")
    gray.add_argument("--commit", default="unknown")
    gray.add_argument("--database-sha256", default="unknown")
    gray.add_argument("results", nargs="+")

    clocks = commands.add_parser("clocks")
    clocks.add_argument("--insertion", required=True, type=float)
    clocks.add_argument("--skew", required=True, type=float)
    clocks.add_argument("--clocks", required=True, action="append", help="MODE=CLOCK,CLOCK")
    clocks.add_argument("results", nargs="+")

    options = parser.parse_args()
    try:
        lines, passed = (gray_tables if options.table == "gray" else clock_tables)(options)
    except (Unparsed, ValueError) as error:
        lines, passed = [f"FAIL unreadable results: {error}", f"{options.table}: FAIL"], False
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "gray:", "clocks:"))))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
