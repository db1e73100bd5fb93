#!/usr/bin/env python3
"""Writes a copy of a SPEF without the parasitics of its first net that a cell drives.

The fault case of the parasitics match in scripts/spef_match.tcl: a layout timed on this
copy must be refused, as it would be on a SPEF of an earlier state of the layout.
Usage: spef_drop_net.py IN.spef OUT.spef
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_drop_net.py IN.spef OUT.spef")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    start = None
    dropped = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
            continue
        if start is not None and line.startswith("*I ") and line.split()[2] == "O":
            end = next(i for i in range(index, len(lines)) if lines[i].startswith("*END"))
            dropped = (start, end)
            break
        if line.startswith("*END"):
            start = None
    if dropped is None:
        sys.exit(f"{sys.argv[1]}: no net driven by a cell")
    first, last = dropped
    net = lines[first].split()[1]
    with open(sys.argv[2], "w") as handle:
        handle.writelines(lines[:first] + lines[last + 1:])
    print(f"spef_drop_net: {net} ({last - first + 1} lines) left out of {sys.argv[2]}")


if __name__ == "__main__":
    main()
