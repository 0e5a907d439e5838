#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py
# Router violations and slacks of the routed block
# ----------------------------------------------------------------------------
"""usage: check_route.py drc ROUTE_LOG DRC_REPORT
       check_route.py slack SESSION..."""
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def check_drc(log_path, report_path):
    try:
        text = open(log_path).read()
        report = open(report_path).read()
    except OSError as error:
        fail(f"route-drc: {error}")
    counts = re.findall(r"Number of violations = (\d+)", text)
    if "Complete detail routing" not in text or not counts:
        fail(f"route-drc: {log_path} has no finished detailed route")
    markers = len(re.findall(r"^\s*violation type", report, re.MULTILINE))
    final = int(counts[-1])
    if final or markers:
        fail(f"route-drc: {final} violations after the last pass, {markers} markers in {report_path}")
    print(f"PASS route-drc: 0 violations after {len(counts)} passes")


def check_slack(paths):
    if not paths:
        fail("route-slack: no session")
    failed = 0
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"route-slack: {error}")
        if not lines or lines[-1] != "end":
            fail(f"route-slack: {path} has no end line")
        fields = dict(line.split(None, 1) for line in lines[:-1] if line.strip())
        for key in ("mode", "corner", "clocks", "parasitics", "setup_wns", "hold_wns"):
            if key not in fields:
                fail(f"route-slack: {path} lacks {key}")
        if fields["clocks"] != "propagated" or fields["parasitics"] != "extracted":
            fail(f"route-slack: {path} has {fields['clocks']} clocks and {fields['parasitics']} parasitics")
        name = f"{fields['mode']} {fields['corner']}"
        for kind in ("setup", "hold"):
            value = float(fields[f"{kind}_wns"])
            state = "PASS" if value >= 0 else "FAIL"
            failed += value < 0
            print(f"{state} {name} {kind} {value:+.1f} ps (TNS {fields.get(kind + '_tns', '?')} ps)")
    if failed:
        fail(f"route-slack: {failed} negative slacks")
    print("PASS route-slack")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "drc":
        check_drc(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 2 and sys.argv[1] == "slack":
        check_slack(sys.argv[2:])
    else:
        print(__doc__)
        sys.exit(2)
