"""Reading of the DEF and the verdict lines that the ECO checks share. Fill cells are left
out of every count, because an ECO refills the rows."""

import argparse
import re

BANNED = re.compile(r"^(FA|HA|MAJ)")
FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PIN = re.compile(r"-\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def eco_arguments(start_help):
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help=start_help)
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--moved-limit", type=float, default=0.05)
    return parser.parse_args()


def read_text(path):
    with open(path) as stream:
        return stream.read()


def section(text, path, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise CheckError(f"{path}: no {name} section")
    return int(start.group(1)), start.end(), end.start()


def outline(text, path):
    found = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not found:
        raise CheckError(f"{path}: no DIEAREA")
    return " ".join(found.group(1).split())


# name -> (master, x, y, orientation)
def components(text, path):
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
    return cells


def pins(text, path):
    count, begin, end = section(text, path, "PINS")
    found = {}
    for match in PIN.finditer(text, begin, end):
        found[match.group(1)] = " ".join(match.group(2).split())
    if len(found) != count:
        raise CheckError(f"{path}: {len(found)} pins read, the section declares {count}")
    return found


def read_layouts(label, reader, *paths):
    try:
        return [reader(read_text(path), path) for path in paths]
    except (OSError, CheckError) as error:
        print(f"FAIL {label}: {error}")
        return None


def banned_cells(cells):
    return sorted(name for name, cell in cells.items() if BANNED.match(cell[0]))


def added_cells(start, eco):
    return sorted(name for name, cell in eco.items() if name not in start and not FILL.match(cell[0]))


def moved_share(moved, standard):
    return len(moved) / standard if standard else 1.0


def moved_fault(share, limit):
    if share >= limit:
        return [f"{100 * share:.2f}% of the standard cells moved, limit {100 * limit:.0f}%"]
    return []


def verdict(label, faults):
    if faults:
        print(f"FAIL {label}: " + "; ".join(faults))
        return 1
    print(f"PASS {label}")
    return 0
