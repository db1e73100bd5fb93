#!/usr/bin/env python3
"""Kit-update ECO against its start: no banned cell, no macro moved, and under 5% of the
start's standard cells moved or removed."""

import sys

from eco_def import FILL, added_cells, banned_cells, components, eco_arguments, moved_fault, moved_share, \
    read_layouts, verdict


def main():
    args = eco_arguments("DEF of the frozen layout")

    layouts = read_layouts("kit update", components, args.start, args.eco)
    if layouts is None:
        return 1
    start, eco = layouts

    faults = []
    banned = banned_cells(eco)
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
    share = moved_share(moved, standard)
    added = len(added_cells(start, eco))
    print(f"kit update: {len(banned)} banned cells, {len(moved)} of {standard} standard cells "
          f"moved or removed ({100 * share:.2f}%), {added} cells added")
    faults += moved_fault(share, args.moved_limit)

    return verdict("kit update", faults)


if __name__ == "__main__":
    sys.exit(main())
