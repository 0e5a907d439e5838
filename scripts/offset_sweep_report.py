#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# offset_sweep_report.py
# Run record of the offset run from its bench log
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from lane_sweep_report import commit_text, fill, grid, heading

OFFSETS = 32
TITLE = "Run offset_sweep: every deskew offset at a mark"

PATTERNS = {
    "sector": re.compile(r"^OFFSET a(\d) sector (\d+) applied (\d+) vectors (\d+) written((?: \d+)*)$"),
    "lane": re.compile(r"^OFFSET lane (\d) rate low ([\d.]+) high ([\d.]+) MHz cycles (\d+)$"),
    "results": re.compile(r"^OFFSET results complete at core cycle (\d+)$"),
    "transfer": re.compile(r"^TRANSFER ([\d.]+) us a(\d) sector (\d+) status 0x([0-9a-f]{4}) beats (\d+) (.+)$"),
    "summary": re.compile(r"^SUMMARY test offset_sweep transfers (\d+) checked (\d+) errors (\d+) at ([\d.]+) us$"),
    "cpu": re.compile(r"^- Verilator: cpu ([\d.]+) s"),
}


# ============================================================================
# Log
# ============================================================================

def read_log(path):
    found = {name: [] for name in PATTERNS}
    faults = []
    verdicts = []
    for line in path.read_text().splitlines():
        matched = False
        for name, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                matched = True
                break
        if line.startswith("ERROR"):
            faults.append(line)
        elif line.startswith(("BENCH PASS", "BENCH FAIL")):
            verdicts.append(line)
        elif line.startswith(("OFFSET ", "SUMMARY ")) and not matched:
            faults.append(f"unparsed line: {line}")
        elif line.startswith(("%Error", "%Fatal")):
            faults.append(line)
    return found, faults, verdicts


def tables(found, faults):
    lanes = {int(row[0]): row[1:] for row in found["lane"]}
    if sorted(lanes) != [0, 1, 2, 3]:
        faults.append(f"lane lines for lanes {sorted(lanes)}, wanted 0 to 3")

    sectors = {}
    for actuator, number, applied, vectors, written in found["sector"]:
        key = (int(actuator), int(number))
        if key in sectors:
            faults.append(f"a{key[0]} sector {key[1]} is listed twice")
        sectors[key] = (int(applied), int(vectors), written.split())
    transfers = {(int(row[1]), int(row[2])): row for row in found["transfer"]}

    # An offset counts for a sector that took it at its mark, whose vectors
    # were made with it, and whose result equals the model.
    covered = {}
    for key, (applied, vectors, written) in sorted(sectors.items()):
        if applied != vectors:
            faults.append(f"a{key[0]} sector {key[1]}: offset {applied} at the mark, vectors made with {vectors}")
        if sorted(set(int(value) for value in written)) != list(range(OFFSETS)):
            faults.append(f"a{key[0]} sector {key[1]}: not every offset was written while it streamed")
        if key not in transfers:
            faults.append(f"a{key[0]} sector {key[1]} has no result")
        elif not transfers[key][5].startswith("ok") or int(transfers[key][4]) != 288:
            faults.append(f"a{key[0]} sector {key[1]}: {transfers[key][4]} beats, result {transfers[key][5]}")
        elif applied == vectors:
            covered.setdefault(applied, key)
    for offset in range(OFFSETS):
        if offset not in covered:
            faults.append(f"offset {offset} was not applied to a decoded sector equal to the model")
    if len(found["results"]) != 1 or len(found["summary"]) != 1:
        faults.append("the results or summary line is missing")
    return lanes, sectors, transfers, covered


# ============================================================================
# Record
# ============================================================================

def record(found, lanes, sectors, transfers, covered, source, log_name):
    results = int(found["results"][0][0])
    _, checked, _, end_us = found["summary"][0]
    cpu = float(found["cpu"][-1][0]) if found["cpu"] else None
    cpu_text = f" and took {cpu:.1f} s of CPU for {float(end_us):.1f} us of simulated time" if cpu is not None else ""
    counts = [sum(1 for key in sectors if key[0] == actuator) for actuator in (0, 1)]
    orders = {actuator: " ".join(str(sectors[key][0]) for key in sorted(sectors) if key[0] == actuator)
              for actuator in (0, 1)}

    lane_rows = [(lane, low, high, f"{int(cycles):,}") for lane, (low, high, cycles) in sorted(lanes.items())]
    sector_rows = []
    for (actuator, number), (applied, vectors, _) in sorted(sectors.items()):
        time, _, _, status, beats, verdict = transfers[(actuator, number)]
        sector_rows.append((actuator, number, applied, vectors, f"0x{status}", beats, verdict, time))
    half = OFFSETS // 2
    offset_rows = [(offset, covered[offset][0], covered[offset][1], offset + half, covered[offset + half][0],
                    covered[offset + half][1]) for offset in range(half)]

    sections = [
        ".. " + "-" * 76,
        ".. offset_sweep.rst",
        ".. Every deskew offset applied to a decoded sector",
        ".. " + "-" * 76,
        "",
        fill(f".. Generated by scripts/offset_sweep_report.py (make offset-sweep) from the bench log "
             f"{log_name} of {source}. Not edited by hand.", "   "),
        "",
        "=" * len(TITLE),
        TITLE,
        "=" * len(TITLE),
        "",
        heading("1 Setting"),
        fill(f"The bench run ``+test=offset_sweep`` was built from {source} by scripts/bench.sh in Verilator"
             f"{cpu_text}. It is not one of the sign-off's bench runs, whose time it would exceed, and runs in "
             "CI through ``make test-offset-sweep``."),
        "",
        fill(f"Actuator 0 streams {counts[0]} sectors and actuator 1 {counts[1]}, with the vectors of "
             "tests/cases/offset_sweep from model/make_vectors.py. Each sector's vectors were made with its "
             "own offset, and the offsets follow each other in steps of 7 (mod 32), so that the 32 sectors "
             "take every offset from 0 to 31 once. The lane clocks follow the profile of the lane-clock sweep "
             "(Run lane_sweep, section 1) for the whole run. The measured range of each lane is given below."),
        "",
        grid(("Lane", "Lowest MHz", "Highest MHz", "Lane cycles"), lane_rows),
        "",
        fill("While a sector streams, its actuator's COMBINE register is written every offset, one write "
             "every 256 words from 64 words after the mark, and read back after each write. The last write "
             "is the offset of the actuator's next sector, so its read-back, which the run checks to end "
             "before the next mark on both lanes, gives the offset at that mark. The first sector's offset "
             "is the run's register write before the lanes start, read back during that sector before any "
             "other write."),
        "",
        heading("2 Sectors"),
        fill("The sectors are listed below with the offset in COMBINE at their mark, the offset that the "
             "vectors were generated with, and the result compared with the model beat by beat."),
        "",
        grid(("Actuator", "Sector", "Offset at mark", "Offset of vectors", "Status", "Beats", "Result",
              "Time (us)"), sector_rows),
        "",
        fill(f"The offsets at the marks were, in order, {orders[0]} on actuator 0 and {orders[1]} on "
             "actuator 1."),
        "",
        heading("3 Offsets"),
        fill("Each offset is listed below with the sector that was deskewed with it and decoded equal to "
             "the model."),
        "",
        grid(("Offset", "Actuator", "Sector", "Offset", "Actuator", "Sector"), offset_rows),
        "",
        heading("4 Result"),
        fill(f"The bench run passed, so every one of the {checked} results, the core reset beat and "
             f"{len(sectors)} sectors, equals the model, every offset from 0 to 31 stood in COMBINE at the "
             "mark of a sector made with it, the STATUS read at the end showed no deskew slip and no "
             "overflow, whose flags are sticky, and every page was free at the end. The last result was "
             f"compared at core cycle {results:,}."),
        "",
        fill("The bench counts an offset once its sector's result has been compared, and a result that "
             "differs fails the run by itself. This record takes only sectors whose result reads ok. The "
             "fill of the deskew stores is not visible at the ports and was not measured, and each offset "
             "was applied on one actuator only."),
    ]
    return "\n".join(sections) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        sys.exit(f"offset_sweep_report: no log {arguments.log}")
    found, faults, verdicts = read_log(arguments.log)
    lanes, sectors, transfers, covered = tables(found, faults)
    if verdicts != ["BENCH PASS"]:
        faults.append(f"bench verdict {verdicts or 'missing'}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(f"offset_sweep_report: {len(faults)} faults in {arguments.log}, no record written")

    arguments.output.write_text(record(found, lanes, sectors, transfers, covered, commit_text(),
                                       arguments.log.name))
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
