#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import textwrap
from collections import defaultdict

BEGIN = ".. generated {part}: scripts/integration_doc.py, make integration_doc"
END = ".. end of generated {part}"
BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ("west", "south", "east", "north")
AXIS = {"west": "y", "east": "y", "south": "x", "north": "x"}


class DocError(Exception):
    pass


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def index_ranges(indices):
    # runs of consecutive bits in edge order, as 0:31 or 9:3
    runs = [[indices[0]]]
    for index in indices[1:]:
        run = runs[-1]
        if (len(run) == 1 and abs(index - run[-1]) == 1) or (len(run) > 1 and index - run[-1] == run[1] - run[0]):
            run.append(index)
        else:
            runs.append([index])
    return ", ".join(str(run[0]) if len(run) == 1 else f"{run[0]}:{run[-1]}" for run in runs)


def layer_text(layers):
    if len(set(layers)) == 1:
        return layers[0]
    pair = layers[:2]
    if len(set(pair)) == 2 and all(layer == pair[index % 2] for index, layer in enumerate(layers)):
        return f"{pair[0]} and {pair[1]} alternately"
    return ", ".join(sorted(set(layers)))


def pin_table(rows):
    groups = []
    for edge in EDGES:
        pins = sorted((row for row in rows if row["edge"] == edge), key=lambda row: int(row["order"]))
        for row in pins:
            base, index = split_bit(row["pin"])
            if groups and groups[-1]["edge"] == edge and groups[-1]["base"] == base and index is not None \
                    and groups[-1]["indices"][-1] is not None:
                group = groups[-1]
            else:
                group = {"edge": edge, "base": base, "indices": [], "rows": []}
                groups.append(group)
            group["indices"].append(index)
            group["rows"].append(row)
    body = []
    for group in groups:
        members = group["rows"]
        name = group["base"] if group["indices"][0] is None else f"{group['base']}[{index_ranges(group['indices'])}]"
        axis = AXIS[group["edge"]]
        first, last = members[0], members[-1]
        order = first["order"] if first is last else f"{first['order']} to {last['order']}"
        body.append([group["edge"], order, f"``{name}``", str(len(members)),
                     layer_text([row["layer"] for row in members]),
                     first[f"{axis}_um"], last[f"{axis}_um"]])
    return table(["Edge", "Order", "Ports (bits in edge order)", "Pins", "Layer", "First (um)", "Last (um)"], body)


def supply_table(rows):
    body = []
    for net in ("VDD", "VSS"):
        straps = sorted((row for row in rows if row["pin"] == net), key=lambda row: float(row["x_um"]))
        if not straps:
            raise DocError(f"no {net} straps in the pin map")
        xs = [float(row["x_um"]) for row in straps]
        pitches = {round(second - first, 3) for first, second in zip(xs, xs[1:])}
        pitch = f"{pitches.pop():g}" if len(pitches) == 1 else "uneven"
        y_low = min(float(row["y_um"]) - float(row["height_um"]) / 2 for row in straps)
        y_high = max(float(row["y_um"]) + float(row["height_um"]) / 2 for row in straps)
        widths = sorted({row["width_um"] for row in straps})
        body.append([f"``{net}``", ", ".join(sorted({row["layer"] for row in straps})), str(len(straps)),
                     ", ".join(f"{float(width):g}" for width in widths), f"{xs[0]:.3f} to {xs[-1]:.3f}", pitch,
                     f"{y_low:.3f} to {y_high:.3f}"])
    return table(["Net", "Layer", "Straps", "Width (um)", "Centres x (um)", "Pitch (um)", "Extent y (um)"], body)


def read_pins(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise DocError(f"{path} holds no pin")
    return rows


def read_chains(path):
    chains = []
    pattern = re.compile(r"^chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) length (\d+) inverting (yes|no)$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                chains.append(match.groups())
    if not chains:
        raise DocError(f"{path} lists no chain")
    return chains


def read_size(lef_path, top):
    with open(lef_path) as stream:
        text = stream.read()
    match = re.search(r"MACRO\s+" + re.escape(top) + r"\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not match:
        raise DocError(f"{lef_path} gives no size of {top}")
    return float(match.group(1)), float(match.group(2))


def read_voltage(liberty_path):
    with open(liberty_path) as stream:
        for line in stream:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise DocError(f"{liberty_path} gives no nominal voltage")


def read_record(path):
    figures = defaultdict(dict)
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            figures[row["name"]][row["figure"]] = float(row["value"])
    return figures


def parts_of(args):
    pins = read_pins(args.pins)
    signals = [row for row in pins if row["use"] == "signal"]
    width, height = read_size(args.lef, args.top)
    edges = ", ".join(f"{sum(1 for row in signals if row['edge'] == edge)} {edge}" for edge in EDGES
                      if any(row["edge"] == edge for row in signals))
    source = f"the pin map of the {args.layout} (run {args.layout_run})"
    parts = {}
    parts["pins"] = paragraph(
        f"From {source}: the block measures {width:.3f} x {height:.3f} um and has {len(signals)} signal pins "
        f"({edges}).") + pin_table(pins)
    parts["supplies"] = paragraph(f"From {source}.") + supply_table(pins)

    chains = read_chains(args.chains)
    flops = sum(int(chain[4]) for chain in chains)
    body = [[chain[0], f"``{chain[1]}``", f"``{chain[2]}``", f"``{chain[3]}``", chain[4], chain[5]]
            for chain in chains]
    parts["chains"] = paragraph(f"From the scan chain view of the {args.layout} (run {args.layout_run}): "
                                f"{len(chains)} chains, {flops:,} flip-flops.") + \
        table(["Chain", "Scan input", "Scan output", "Domain", "Length", "Inverting"], body)

    voltage = read_voltage(args.liberty)
    figures = read_record(args.record)
    body = []
    for entry in args.runs:
        name, _, run = entry.partition("=")
        label, _, run = run.partition(":")
        if "power_mw" not in figures.get(name, {}):
            raise DocError(f"the record has no power of {name}")
        power = figures[name]["power_mw"]
        body.append([label, f"run {run}", f"{power:.1f}", f"{power / voltage:.0f}"])
    parts["power"] = paragraph(f"Supply {voltage:.2f} V at TT, from the block's TT timing model. Both figures "
                               f"are estimates, because they rest on the typical-only SRAM views.") + \
        table(["Layout", "Run", "Power at TT on the workload (mW)", f"Supply current at {voltage:.2f} V (mA)"], body)
    return parts


def main():
    parser = argparse.ArgumentParser(description="generated parts of the integration notes")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, help="the block's TT timing model, for the supply voltage")
    parser.add_argument("--record", required=True, help="the sign-off record")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="NAME=LABEL:RUN for each record name to show, as station_correlator=frozen:S4")
    parser.add_argument("--top", default="station_correlator")
    parser.add_argument("--layout", default="frozen layout")
    parser.add_argument("--layout-run", required=True)
    args = parser.parse_args()

    try:
        parts = parts_of(args)
        with open(args.doc) as stream:
            lines = stream.read().split("\n")
        for part, text in parts.items():
            begin = lines.index(BEGIN.format(part=part)) if BEGIN.format(part=part) in lines else -1
            end = lines.index(END.format(part=part)) if END.format(part=part) in lines else -1
            if begin < 0 or end < begin:
                raise DocError(f"{args.doc} has no generated part '{part}'")
            lines[begin + 1:end] = [""] + text + [""]
    except (OSError, ValueError, KeyError, DocError) as error:
        print(f"integration notes: {error}")
        return 1
    with open(args.doc, "w") as stream:
        stream.write("\n".join(lines))
    print(f"integration notes: {', '.join(parts)} written into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
