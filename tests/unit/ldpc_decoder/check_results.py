#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_results.py
# Compare the decoder testbench results with the model
# ----------------------------------------------------------------------------

import pathlib
import sys


def main():
    folder = pathlib.Path(sys.argv[1])
    expected = (folder / "expected.txt").read_text().split("\n")
    received = (folder / "results.txt").read_text().split("\n")
    expected = [line for line in expected if line]
    received = [line for line in received if line]

    errors = received.pop() if received and received[-1].startswith("errors") else "errors missing"
    passed = 0
    failed = 0
    if errors != "errors 0":
        print(f"FAIL testbench {errors}")
        failed += 1

    # one block of result lines per command, closed by its done line
    commands = []
    block = []
    for line in received:
        block.append(line)
        if line.startswith("done"):
            commands.append(block)
            block = []
    wanted = []
    block = []
    for line in expected:
        block.append(line)
        if line.startswith("done"):
            wanted.append(block)
            block = []

    for index, want in enumerate(wanted):
        got = commands[index] if index < len(commands) else []
        fields = got[-1].split() if got else []
        busy = fields[5] if len(fields) > 5 else "?"
        got_lines = got[:-1] + [" ".join(fields[:5])] if got else []
        if got_lines == want:
            passed += 1
            print(f"pass command {index}: {want[-1]} busy {busy}")
        else:
            failed += 1
            mismatched = [n for n, (a, b) in enumerate(zip(got_lines, want)) if a != b]
            print(f"FAIL command {index}: expected {want[-1]}, received {got_lines[-1] if got_lines else 'nothing'}"
                  f" ({len(got_lines)} of {len(want)} lines, first difference at line"
                  f" {mismatched[0] if mismatched else min(len(got_lines), len(want))})")
    if len(commands) > len(wanted):
        failed += 1
        print(f"FAIL {len(commands) - len(wanted)} commands more than expected")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
