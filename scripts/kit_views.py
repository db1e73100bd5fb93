#!/usr/bin/env python3
"""Run-time views of the ASAP7 kit for the flow and the sign-off.

The frozen variant copies the installed kit as it is. The update variant
applies the kit update of the specification (section Timing budget): the
full-adder, half-adder and majority cells are barred in every threshold
flavour, and the wire capacitance of M1 to M7 is raised by 10% in the layer
RC settings and in the extraction rules.
"""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

VARIANTS = ("frozen", "update")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram7_64x256", "fakeram7_256x32")
TECH_LEF = "asap7_tech_1x_201209.lef"

UPDATE_BANNED = ("FA", "HA", "MAJ")
UPDATE_LAYERS = tuple(f"M{level}" for level in range(1, 8))
UPDATE_CAP_SCALE = 1.10


class KitError(Exception):
    pass


def only_match(folder, pattern):
    found = sorted(folder.glob(pattern))
    if not found:
        raise KitError(f"no file {pattern} in {folder}")
    # the kit ships some views twice under two dates; the oldest is the one
    # that the platform configuration names
    return found[0]


def copy_plain(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        target = target.with_suffix("")
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def copy_macro(source, target, name):
    # The kit's SRAM views carry no macro flag. The port budgets of the constraints leave
    # the macros out of a clock's registers by that flag in the router's sessions (and by
    # the LEF class in sign-off's timer), so the flow's copies set it in the cell group.
    text = source.read_text()
    head = re.compile(r"^(\s*)cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{[^\n]*\n", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        raise KitError(f"{source}: {len(found)} cell groups named {name}")
    if re.search(r"^\s*is_macro_cell\s*:", text, re.M):
        raise KitError(f"{source}: already has is_macro_cell")
    at = found[0].end()
    indent = found[0].group(1) + "    "
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:at] + f"{indent}is_macro_cell : true;\n" + text[at:])
    return target


def cell_names(liberty):
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    with open(liberty, encoding="utf-8", errors="replace") as text:
        return [match.group(1) for match in map(pattern.match, text) if match]


def kit_dont_use(platform):
    # DONT_USE_CELLS of the platform configuration, in the order given
    patterns = []
    rule = re.compile(r"^\s*export\s+DONT_USE_CELLS\s*(\+?=|\?=|:=)\s*(.*)$")
    for line in (platform / "config.mk").read_text().splitlines():
        match = rule.match(line)
        if not match:
            continue
        if match.group(1) != "+=":
            patterns = []
        patterns += match.group(2).split()
    if not patterns:
        raise KitError("config.mk names no DONT_USE_CELLS")
    return patterns


def scale_layer_rc(text):
    scaled = set()
    lines = []
    for line in text.splitlines():
        words = line.split()
        layer_line = (words[:1] == ["set_layer_rc"] and "-layer" in words
                      and words[words.index("-layer") + 1] in UPDATE_LAYERS)
        wire_line = words[:1] == ["set_wire_rc"]
        if (layer_line or wire_line) and "-capacitance" in words:
            at = words.index("-capacitance") + 1
            words[at] = f"{float(words[at]) * UPDATE_CAP_SCALE:.6E}"
            if layer_line:
                scaled.add(words[words.index("-layer") + 1])
            line = " ".join(words)
        lines.append(line)
    missing = set(UPDATE_LAYERS) - scaled
    if missing:
        raise KitError(f"setRC.tcl gives no capacitance for {sorted(missing)}")
    return "\n".join(lines) + "\n"


def scale_extraction(text):
    # rows of the OVER, UNDER, DIAGUNDER and OVERUNDER tables hold distance,
    # coupling capacitance, fringe capacitance and resistance; RESOVER tables
    # hold resistance only and stay as they are
    levels = {int(layer[1:]) for layer in UPDATE_LAYERS}
    header = re.compile(r"^Metal\s+(\d+)\s+(\S+)")
    scaled = {level: 0 for level in levels}
    level, kind = None, None
    lines = []
    for line in text.splitlines():
        match = header.match(line)
        if match:
            level, kind = int(match.group(1)), match.group(2)
        elif line.startswith("END DIST"):
            pass
        elif (level in levels and kind != "RESOVER" and line[:1].isdigit()):
            words = line.split()
            if len(words) != 4:
                raise KitError(f"extraction row with {len(words)} columns: {line}")
            for at in (1, 2):
                words[at] = f"{float(words[at]) * UPDATE_CAP_SCALE:.6g}"
            line = " ".join(words)
            scaled[level] += 1
        lines.append(line)
    empty = sorted(level for level, count in scaled.items() if not count)
    if empty:
        raise KitError(f"extraction rules have no capacitance rows for Metal {empty}")
    return "\n".join(lines) + "\n", sum(scaled.values())


def tcl_path(path, out):
    return "$kit(dir)/" + str(path.relative_to(out))


def tcl_list(paths, out):
    return "[list " + " ".join(tcl_path(path, out) for path in paths) + "]"


def build(platform, variant, out):
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "lib").mkdir()

    tech_lef = copy_plain(lef_dir / TECH_LEF, out / "lef" / TECH_LEF)

    cell_lefs = {}
    for flavour, tag in FLAVOURS.items():
        source = only_match(lef_dir, f"asap7sc7p5t_28_{tag}_1x_*.lef")
        cell_lefs[flavour] = copy_plain(source, out / "lef" / source.name)

    macro_lefs, macro_libs = [], []
    for macro in MACROS:
        macro_lefs.append(copy_plain(lef_dir / f"{macro}.lef", out / "lef" / f"{macro}.lef"))
        macro_libs.append(copy_macro(lib_dir / f"{macro}.lib", out / "lib" / f"{macro}.lib", macro))

    libs = {}
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for group in GROUPS:
                source = only_match(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")
                target = out / "lib" / source.name
                libs.setdefault((corner, flavour), []).append(copy_plain(source, target))

    # cells that the flow must not use
    dont_use = kit_dont_use(platform)
    if variant == "update":
        banned = []
        for flavour in FLAVOURS:
            names = [name for path in libs[("SS", flavour)] for name in cell_names(path)
                     if name.startswith(UPDATE_BANNED)]
            for prefix in UPDATE_BANNED:
                if not any(name.startswith(prefix) for name in names):
                    raise KitError(f"no {prefix}* cell in the {flavour} libraries")
            banned += sorted(names)
        dont_use += banned
    dont_use_file = out / "dont_use.txt"
    dont_use_file.write_text("\n".join(dont_use) + "\n")

    # layer RC and extraction rules
    set_rc = (platform / "setRC.tcl").read_text()
    rules = (platform / "rcx_patterns.rules").read_text()
    if variant == "update":
        set_rc = scale_layer_rc(set_rc)
        rules, rows = scale_extraction(rules)
        print(f"kit_views: {rows} extraction rows of M1 to M7 scaled by {UPDATE_CAP_SCALE}")
    set_rc_file = out / "setRC.tcl"
    set_rc_file.write_text(set_rc)
    rules_file = out / "rcx_patterns.rules"
    rules_file.write_text(rules)

    # manifest for the Tcl scripts of the flow, relative to its own folder
    lines = ["set kit(dir) [file dirname [file normalize [info script]]]",
             f"set kit(variant) {variant}",
             f"set kit(tech_lef) {tcl_path(tech_lef, out)}"]
    for flavour, path in cell_lefs.items():
        lines.append(f"set kit(lef,{flavour}) {tcl_path(path, out)}")
    lines.append(f"set kit(macro_lefs) {tcl_list(macro_lefs, out)}")
    lines.append(f"set kit(macro_libs) {tcl_list(macro_libs, out)}")
    for (corner, flavour), paths in libs.items():
        lines.append(f"set kit(lib,{corner},{flavour}) {tcl_list(paths, out)}")
    lines.append(f"set kit(set_rc) {tcl_path(set_rc_file, out)}")
    lines.append(f"set kit(rcx_rules) {tcl_path(rules_file, out)}")
    lines.append(f"set kit(dont_use) {{{' '.join(dont_use)}}}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")

    banned_count = len(dont_use) - len(kit_dont_use(platform))
    print(f"kit_views: {variant} views in {out}, {banned_count} cells barred beyond the kit's list")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--variant", choices=VARIANTS, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder of the variant's views")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
                        if os.environ.get("FLOW_HOME") else None,
                        help="installed ASAP7 platform (default: $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()
    if args.platform is None or not (args.platform / "config.mk").is_file():
        parser.error("no ASAP7 platform: set FLOW_HOME or give --platform")
    try:
        build(args.platform, args.variant, args.out)
    except (KitError, OSError, ValueError) as error:
        print(f"kit_views: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
