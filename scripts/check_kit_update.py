#!/usr/bin/env python3
"""Kit-update ECO against its start: no banned cell, no macro moved, and under 5% of the
start's standard cells moved or removed. Fill cells are left out on both sides, because
the ECO refills the rows."""

import argparse
import re
import sys

BANNED = re.compile(r"^(FA|HA|MAJ)")
FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def components(path):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise CheckError(f"{path}: no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(text, start.end(), end.start()):
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise CheckError(f"{path}: {name} is not placed")
        cells[name] = (master, place.group(2), place.group(3), place.group(4))
    if len(cells) != int(start.group(1)):
        raise CheckError(f"{path}: {len(cells)} components read, the section declares {start.group(1)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--moved-limit", type=float, default=0.05)
    args = parser.parse_args()

    try:
        start = components(args.start)
        eco = components(args.eco)
    except (OSError, CheckError) as error:
        print(f"FAIL kit update: {error}")
        return 1

    faults = []
    banned = sorted(name for name, cell in eco.items() if BANNED.match(cell[0]))
    if banned:
        faults.append(f"{len(banned)} banned cells, {', '.join(banned[:5])}")

    standard = 0
    moved = []
    for name, (master, x, y, orient) in start.items():
        if FILL.match(master):
            continue
        after = eco.get(name)
        if master in args.macros:
            if after is None or after[1:] != (x, y, orient):
                faults.append(f"macro {name} moved or removed")
            continue
        standard += 1
        if after is None or after[1:3] != (x, y):
            moved.append(name)
    if standard == 0:
        faults.append("the start has no standard cell")
    share = len(moved) / standard if standard else 1.0
    added = sum(1 for name, cell in eco.items() if name not in start and not FILL.match(cell[0]))
    print(f"kit update: {len(banned)} banned cells, {len(moved)} of {standard} standard cells "
          f"moved or removed ({100 * share:.2f}%), {added} cells added")
    if share >= args.moved_limit:
        faults.append(f"{100 * share:.2f}% of the standard cells moved, limit {100 * args.moved_limit:.0f}%")

    if faults:
        print("FAIL kit update: " + "; ".join(faults))
        return 1
    print("PASS kit update")
    return 0


if __name__ == "__main__":
    sys.exit(main())
