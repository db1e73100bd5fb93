#!/usr/bin/env python3
"""Sector-enable ECO against its start layout: outline, ports and pins unchanged, no macro
moved, no banned cell, and under 5% of the start's standard cells moved. Cells may be
added, removed and resized; each kind is counted."""

import sys
from collections import defaultdict

from eco_def import FILL, added_cells, banned_cells, components, eco_arguments, moved_fault, moved_share, \
    outline, pins, read_layouts, verdict


# added cells by kind, from the names that the ECO and the router's repairs give them
KINDS = ("flip-flops", "logic", "inverters", "scan_enable buffers", "hold buffers", "repair buffers")


def kind_of(name, master):
    if master.startswith(("SDF", "DFF")):
        return "flip-flops"
    if name.startswith("scan_enable_"):
        return "scan_enable buffers"
    if master.startswith("HB"):
        return "hold buffers"
    if name.startswith("sector_enable_cell_"):
        return "inverters" if master.startswith("INV") else "logic"
    return "repair buffers"


def read_def(text, path):
    return outline(text, path), components(text, path), pins(text, path)


def main():
    args = eco_arguments("DEF of the start layout")

    layouts = read_layouts("sector enable", read_def, args.start, args.eco)
    if layouts is None:
        return 1
    (start_outline, start, start_pins), (eco_outline, eco, eco_pins) = layouts

    faults = []
    if eco_outline != start_outline:
        faults.append(f"outline {eco_outline}, start {start_outline}")
    changed_pins = sorted(name for name in set(start_pins) | set(eco_pins) if start_pins.get(name) != eco_pins.get(name))
    if changed_pins:
        faults.append(f"{len(changed_pins)} ports or pins changed, {', '.join(changed_pins[:5])}")

    banned = banned_cells(eco)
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
    added = added_cells(start, eco)
    kinds = defaultdict(int)
    for name in added:
        kinds[kind_of(name, eco[name][0])] += 1
    share = moved_share(moved, standard)
    print(f"sector enable: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} of {standard} standard cells moved ({100 * share:.2f}%), "
          f"{len(moved_macros)} of {macros} macros moved, {len(changed_pins)} of {len(start_pins)} pins changed, "
          f"{len(banned)} banned cells")
    print("sector enable: added " + ", ".join(f"{kinds[kind]} {kind}" for kind in KINDS))
    faults += moved_fault(share, args.moved_limit)

    return verdict("sector enable", faults)


if __name__ == "__main__":
    sys.exit(main())
