#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the ASAP7 standard cells.

The DEF is read with the kit views' LEF files and the layer map of the
platform's KLayout technology. Every cell that the DEF brings in is emptied and
filled again from the kit's cell GDS files. The kit ships no layout for the
fakeram SRAMs, so they stay empty cells that the checks take as black boxes.
Any other cell without a layout stops the merge.
"""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

CELL_GDS = ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")
EMPTY_ALLOWED = re.compile(r"^fakeram7_\w+$")


def kit_lefs(kit):
    lef = Path(kit) / "lef"
    tech = sorted(lef.glob("asap7_tech_*.lef"))
    others = sorted(path for path in lef.glob("*.lef") if path not in tech)
    if not tech or not others:
        raise SystemExit(f"merge_gds: no LEF views in {lef}")
    return [str(path.resolve()) for path in tech + others]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, help="folder of the kit views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="station_correlator")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    platform = Path(args.platform)
    technology = kdb.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    # the technology names its LEF relative to the DEF's folder, so the list is given whole
    options.lefdef_config.lef_files = kit_lefs(args.kit)
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # the DEF's via cells stay, the cells' abstracts give way to their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in CELL_GDS:
        path = platform / "gds" / name
        if not path.exists():
            raise SystemExit(f"merge_gds: missing {path}")
        layout.read(str(path))

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = []
    blocked = []
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        (empty if EMPTY_ALLOWED.match(cell.name) else blocked).append(cell.name)
    print(f"merge_gds: {merged.cells()} cells, empty SRAM cells {sorted(empty)}")
    if blocked:
        print(f"merge_gds: cells without layout: {sorted(blocked)}", file=sys.stderr)
        return 1

    merged.write(args.out)
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
