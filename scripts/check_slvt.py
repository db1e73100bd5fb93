#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def count_cells(text):
    counts = collections.Counter()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        if "_ASAP7_75t_" not in master:
            counts["other"] += 1
        elif master.startswith(PHYSICAL):
            counts["physical"] += 1
        elif master.endswith("_SL"):
            counts["slvt"] += 1
        else:
            counts["other_vt"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="highest share in percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"FAIL slvt: {error}")
        return 1

    counts = count_cells(text)
    logic = counts["slvt"] + counts["other_vt"]
    if logic == 0:
        print(f"FAIL slvt: no standard cells in {args.netlist}")
        return 1
    share = 100.0 * counts["slvt"] / logic
    print(f"{args.netlist}: {logic} standard cells, {counts['slvt']} SLVT, "
          f"{counts['physical']} fill, tap and decap left out, {counts['other']} macros and others left out")
    verdict = "FAIL" if share > args.limit else "PASS"
    print(f"{verdict} slvt: {share:.2f}% SLVT, limit {args.limit:g}%")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
