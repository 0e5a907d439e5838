#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_path_picture.py
# The latest clock paths of the tree report drawn over the clock picture
# ----------------------------------------------------------------------------
"""Draw the latest register path and the latest SRAM path of a clock tree
report (make clock-tree-report) over the picture of the clock nets (make
clock-picture), with ImageMagick. The picture's area and scale come from
the file that clock_picture.tcl writes beside it. A report without a path,
or a path with fewer than two places, is an error."""

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True, help="clock tree report of one clock")
parser.add_argument("--image", required=True, help="picture of the clock nets")
parser.add_argument("--area", required=True, help="x0 y0 x1 y1 resolution of the picture, in um")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

x0, y0, x1, y1, resolution = (float(value) for value in open(arguments.area).read().split())
PLACE = re.compile(r"\(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)")


def path_places(title):
    """Places from the port to the sink of one path section of the report."""
    places = []
    sink = None
    inside = False
    for line in open(arguments.report):
        if line.startswith(title + " "):
            inside = True
            continue
        if inside:
            if not line.startswith("  "):
                break
            if line.startswith("  sink at"):
                sink = PLACE.search(line)
                continue
            if line.startswith("  path ") or line.startswith("  input pin"):
                continue
            match = PLACE.search(line)
            if match is None:
                sys.exit(f"clock_path_picture: no place in line: {line.strip()}")
            places.append((float(match.group(1)), float(match.group(2))))
    if not inside:
        sys.exit(f"clock_path_picture: no section '{title}' in {arguments.report}")
    if sink is None:
        sys.exit(f"clock_path_picture: the path '{title}' gives no sink place")
    places.append((float(sink.group(1)), float(sink.group(2))))
    if len(places) < 2:
        sys.exit(f"clock_path_picture: the path '{title}' has fewer than two places")
    return places


def pixels(places):
    return " ".join(f"{(x - x0) / resolution:.0f},{(y1 - y) / resolution:.0f}" for x, y in places)


draw = []
for title, colour in (("latest sink", "yellow"), ("latest macro", "cyan")):
    places = path_places(title)
    points = pixels(places)
    draw += ["-stroke", colour, "-strokewidth", "6", "-fill", "none", "-draw", f"polyline {points}"]
    last = points.split()[-1]
    draw += ["-fill", colour, "-draw", f"circle {last} {last.split(',')[0]},{int(last.split(',')[1]) + 12}"]
subprocess.run(["convert", arguments.image, *draw, arguments.out], check=True)
print(arguments.out)
