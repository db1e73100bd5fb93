#!/usr/bin/env python3
"""Sector-enable ECO against its start layout: outline, ports and pins unchanged, no macro
moved, no banned cell, and under 5% of the start's standard cells moved. Cells may be
added, removed and resized; each kind is counted. Fill cells are left out on both sides,
because the ECO refills the rows."""

import argparse
import re
import sys

BANNED = re.compile(r"^(FA|HA|MAJ)")
FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PIN = re.compile(r"-\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def section(text, path, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise CheckError(f"{path}: no {name} section")
    return int(start.group(1)), start.end(), end.start()


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    outline = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not outline:
        raise CheckError(f"{path}: no DIEAREA")
    count, begin, end = section(text, path, "COMPONENTS")
    cells = {}
    for match in COMPONENT.finditer(text, begin, end):
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise CheckError(f"{path}: {name} is not placed")
        cells[name] = (master, place.group(2), place.group(3), place.group(4))
    if len(cells) != count:
        raise CheckError(f"{path}: {len(cells)} components read, the section declares {count}")
    count, begin, end = section(text, path, "PINS")
    pins = {}
    for match in PIN.finditer(text, begin, end):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if len(pins) != count:
        raise CheckError(f"{path}: {len(pins)} pins read, the section declares {count}")
    return " ".join(outline.group(1).split()), pins, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--moved-limit", type=float, default=0.05)
    args = parser.parse_args()

    try:
        start_outline, start_pins, start = read_def(args.start)
        eco_outline, eco_pins, eco = read_def(args.eco)
    except (OSError, CheckError) as error:
        print(f"FAIL sector enable: {error}")
        return 1

    faults = []
    if eco_outline != start_outline:
        faults.append(f"outline {eco_outline}, start {start_outline}")
    changed_pins = sorted(name for name in set(start_pins) | set(eco_pins) if start_pins.get(name) != eco_pins.get(name))
    if changed_pins:
        faults.append(f"{len(changed_pins)} ports or pins changed, {', '.join(changed_pins[:5])}")

    banned = sorted(name for name, cell in eco.items() if BANNED.match(cell[0]))
    if banned:
        faults.append(f"{len(banned)} banned cells, {', '.join(banned[:5])}")

    macros = 0
    moved_macros = []
    standard = 0
    moved = []
    removed = []
    resized = []
    for name, (master, x, y, orient) in start.items():
        if FILL.match(master):
            continue
        after = eco.get(name)
        if master in args.macros:
            macros += 1
            if after is None or after != (master, x, y, orient):
                moved_macros.append(name)
            continue
        standard += 1
        if after is None:
            removed.append(name)
            continue
        if after[0] != master:
            resized.append(name)
        if after[1:] != (x, y, orient):
            moved.append(name)
    if macros == 0:
        faults.append("the start has no macro")
    if standard == 0:
        faults.append("the start has no standard cell")
    if moved_macros:
        faults.append(f"macros moved or removed: {', '.join(moved_macros[:5])}")
    added = sorted(name for name, cell in eco.items() if name not in start and not FILL.match(cell[0]))
    share = len(moved) / standard if standard else 1.0
    print(f"sector enable: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} of {standard} standard cells moved ({100 * share:.2f}%), "
          f"{len(moved_macros)} of {macros} macros moved, {len(changed_pins)} of {len(start_pins)} pins changed, "
          f"{len(banned)} banned cells")
    if share >= args.moved_limit:
        faults.append(f"{100 * share:.2f}% of the standard cells moved, limit {100 * args.moved_limit:.0f}%")

    if faults:
        print("FAIL sector enable: " + "; ".join(faults))
        return 1
    print("PASS sector enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
