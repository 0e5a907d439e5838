#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cells_table.py
# Median delay of the clock buffers and inverters by cell and load
# ----------------------------------------------------------------------------

import statistics
import sys

BINS = [(0, 10), (10, 20), (20, 40), (40, 80), (80, 1e9)]


def main(path, out_path):
    cells = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "end":
                ended = True
            elif fields[0] == "cell":
                if len(fields) != 5:
                    raise SystemExit(f"{path}: unparsed line: {line.strip()}")
                _, _, master, load, delay = fields
                cells.setdefault(master.split("_ASAP7")[0], []).append((float(load), float(delay)))
    if not ended or not cells:
        raise SystemExit(f"{path}: no cells or no end line, the session did not finish")
    header = ["cell"] + [f"{low:g}-{high:g} fF" if high < 1e9 else f"{low:g}+ fF" for low, high in BINS]
    rows = [header]
    for master in sorted(cells, key=lambda name: (name[:3], float("".join(c for c in name[4:].split("f")[0] if c.isdigit() or c == ".") or 0))):
        row = [master]
        for low, high in BINS:
            delays = [delay for load, delay in cells[master] if low <= load < high]
            row.append(f"{statistics.median(delays):.1f} ({len(delays)})" if delays else "-")
        rows.append(row)
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    lines = ["Median late delay (ps) of clock buffers and inverters by load, count in brackets", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
