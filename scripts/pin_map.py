#!/usr/bin/env python3
import argparse
import csv
import re
import sys

COLUMNS = ["pin", "direction", "use", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?" + POINT + r"\s*" + POINT)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s*(\w+)")
EDGE_ORDER = {"west": "y", "east": "y", "south": "x", "north": "x", "area": "x"}


class PinMapError(Exception):
    pass


def orient(x, y, orientation):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orientation]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+" + POINT + r"\s*" + POINT + r"\s*;", text, re.M)
    start = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not (units and die and start and end):
        raise PinMapError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = [int(value) for value in die.groups()]
    statements = re.split(r"^\s*-\s+", text[start.end():end.start()], flags=re.M)[1:]
    if len(statements) != int(start.group(1)):
        raise PinMapError(f"{path}: {len(statements)} pins read, the section declares {start.group(1)}")

    pins = []
    for statement in statements:
        name = statement.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        ports = re.split(r"\+\s*PORT\b", statement)
        ports = ports[1:] if len(ports) > 1 else ports
        shapes = []
        for port in ports:
            place = PLACEMENT.search(port)
            if not place:
                raise PinMapError(f"{path}: pin {name} is not placed")
            x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in SHAPE.findall(port):
                ax, ay, bx, by = (int(value) for value in corners)
                ax, ay = orient(ax, ay, orientation)
                bx, by = orient(bx, by, orientation)
                box = (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))
                shapes.append((layer, box))
        if not shapes:
            raise PinMapError(f"{path}: pin {name} has no shape")
        pins.append((name, direction.group(1).lower() if direction else "", use.group(1).lower() if use else "signal", shapes))
    return scale, die_box, pins


def edge_of(box, die_box):
    if box[0] <= die_box[0]:
        return "west"
    if box[2] >= die_box[2]:
        return "east"
    if box[1] <= die_box[1]:
        return "south"
    if box[3] >= die_box[3]:
        return "north"
    return "area"


def pin_rows(scale, die_box, pins):
    rows = []
    for name, direction, use, shapes in pins:
        if use == "signal" and len(shapes) != 1:
            raise PinMapError(f"signal pin {name} has {len(shapes)} shapes")
        for layer, box in shapes:
            rows.append({
                "pin": name, "direction": direction, "use": use, "edge": edge_of(box, die_box),
                "layer": layer,
                "x_um": (box[0] + box[2]) / 2 / scale, "y_um": (box[1] + box[3]) / 2 / scale,
                "width_um": (box[2] - box[0]) / scale, "height_um": (box[3] - box[1]) / scale,
            })
    signal_area = [row["pin"] for row in rows if row["edge"] == "area" and row["use"] == "signal"]
    if signal_area:
        raise PinMapError(f"signal pins off the die edge: {signal_area[:4]}")

    # order from the south-west corner: up the west and east edges, along the south
    # and north edges, and each supply's straps from the west
    groups = {}
    for row in rows:
        key = (row["edge"], row["pin"]) if row["edge"] == "area" else (row["edge"],)
        groups.setdefault(key, []).append(row)
    for key, members in groups.items():
        axis = EDGE_ORDER[key[0]]
        members.sort(key=lambda row: (row[f"{axis}_um"], row["pin"]))
        for index, row in enumerate(members, 1):
            row["order"] = index
    edge_rank = {"west": 0, "south": 1, "east": 2, "north": 3, "area": 4}
    rows.sort(key=lambda row: (edge_rank[row["edge"]], row["pin"] if row["edge"] == "area" else "", row["order"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="pin map of a layout from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        scale, die_box, pins = read_def(args.def_file)
        rows = pin_rows(scale, die_box, pins)
    except (OSError, PinMapError) as error:
        print(f"FAIL pin map: {error}")
        return 1

    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
    edges = {}
    for row in rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    print(f"pin map: {len(pins)} pins, " + ", ".join(f"{count} shapes {edge}" for edge, count in edges.items())
          + f", written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
