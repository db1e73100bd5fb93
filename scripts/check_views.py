#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

from netlist import NetlistError, read_netlist

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
TEST_MODES = MODES[1:]
# the clocks that each mode's timing model must be clocked by, and by no other
MODE_CLOCKS = {"func": {"clk", "axi_clk"}, "shift": {"scan_clk"}, "capture": {"scan_clk"}}
CLOCKED_ROLES = {"setup": "setup", "hold": "hold", "Reg_Clk_to_Q": "clock-to-output"}
STEPS = (["lef"] + [f"liberty_{mode}_{corner}" for mode in MODES for corner in CORNERS] + ["parasitics"]
         + [f"sdc_{mode}" for mode in TEST_MODES])
SCAN_FLOP = re.compile(r"^SDFH")
CHAIN = re.compile(r"^chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) length (\d+) inverting (yes|no)$")
BLACK_BOX = re.compile(r"^Warning \d+: .* module (\S+) not found\. Creating black box for (\S+)\.$")
STA_MESSAGE = re.compile(r"^(Warning|Error)\b")
LAYOUT_MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL)\s+[A-Z]+-\d+\]")
DRIVERS = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def judge(self, item, faults, detail):
        if faults:
            self.failed += 1
            self.lines.append(f"FAIL {item}: " + "; ".join(faults))
        else:
            self.passed += 1
            self.lines.append(f"PASS {item}: {detail}")


class Log:
    # parts of a step's log between its "check: begin" and "check: end" lines
    def __init__(self, text):
        self.parts = {}
        self.faults = []
        self.done = False
        part = None
        for line in text.splitlines():
            if not line.strip():
                continue
            if line.startswith("check: begin "):
                part = line.split()[2]
                self.parts[part] = []
            elif line.startswith("check: end "):
                part = None
            elif line == "check: done":
                self.done = True
            elif part is None:
                self.faults.append(f"unparsed line outside the parts: '{line[:120]}'")
            else:
                self.parts[part].append(line)
        if not self.done:
            self.faults.append("the step did not finish")

    def part(self, name, faults):
        if name not in self.parts:
            faults.append(f"no '{name}' part in the log")
            return []
        return self.parts[name]


def messages(lines):
    warnings = [line for line in lines if line.startswith(("Warning", "[WARNING"))]
    errors = [line for line in lines if line.startswith(("Error", "[ERROR", "[CRITICAL"))]
    return warnings, errors


def part_values(log, part, faults, warnings_allowed=False, skip=None):
    # the "check:" lines of a part; other lines must be tool messages, and warnings fail
    # unless allowed
    values = []
    for line in log.part(part, faults):
        if skip and skip.match(line):
            continue
        if line.startswith("check: "):
            values.append(line[len("check: "):])
        elif not (STA_MESSAGE.match(line) or LAYOUT_MESSAGE.match(line)):
            faults.append(f"unparsed line in '{part}': '{line[:120]}'")
    warnings, errors = messages([line for line in log.part(part, []) if not (skip and skip.match(line))])
    faults += [f"{part}: {line[:160]}" for line in errors]
    if not warnings_allowed:
        faults += [f"{part}: {line[:160]}" for line in warnings]
    return values


def model_name(top, mode, corner):
    # the functional models keep the names that they had before the test modes had models
    return f"{top}_{corner}" if mode == "func" else f"{top}_{mode}_{corner}"


def run_step(step, args, work):
    tcl_step, mode, corner = (step.split("_") + ["", ""])[:3]
    environment = dict(os.environ, CHECK_STEP=tcl_step, CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_KIT=args.kit,
                       CHECK_VIEWS=args.views, CHECK_TOP=args.top,
                       CHECK_MODEL=model_name(args.top, mode, corner) if corner else "")
    script = str(Path(__file__).with_name("check_views.tcl"))
    if step == "lef":
        command = ["openroad", "-exit", "-no_init", "-no_splash", script]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", script]
    log_path = work / f"{step}.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
    except FileNotFoundError as error:
        return None, f"cannot run {command[0]}: {error}"
    except subprocess.TimeoutExpired:
        return None, f"{command[0]} took over {args.timeout} s"
    text = log_path.read_text(errors="replace")
    if status != 0:
        last = text.strip().splitlines()[-1:] or ["no output"]
        return None, f"{command[0]} exit {status}, {last[0][:160]}"
    return Log(text), None


def read_die(def_path):
    units = die = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith(("COMPONENTS", "PINS")):
                break
    if units is None or die is None:
        raise ValueError(f"{def_path} gives no UNITS or DIEAREA")
    return [value / units for value in die]


def compare_pins(found, ports, what):
    # found: {name: direction}; ports: {name: direction} of the netlist
    faults = []
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    if missing:
        faults.append(f"{len(missing)} netlist ports without a {what}: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} {what}s that are no netlist port: {', '.join(extra[:5])}")
    if turned:
        faults.append(f"{len(turned)} {what}s of another direction than the port: {', '.join(turned[:5])}")
    return faults


def check_lef(log, die, ports, pin_map, results):
    faults = list(log.faults)
    part_values(log, "kit", faults, warnings_allowed=True)
    part_values(log, "block", faults)
    values = part_values(log, "macro", faults)
    macro = [value.split() for value in values if value.startswith("macro ")]
    obstructions = [value.split() for value in values if value.startswith("obstructions ")]
    pins = {}
    supplies = {}
    for value in values:
        words = value.split()
        if words[0] != "pin":
            continue
        if len(words) != 8:
            faults.append(f"unparsed pin line '{value}'")
            continue
        name, direction, use, shapes, layers, x, y = words[1:]
        if int(shapes) == 0:
            faults.append(f"pin {name} has no shape")
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, layers)
            continue
        pins[name] = direction.lower()
        mapped = pin_map.get(name)
        if mapped and (mapped["layer"] != layers or abs(float(mapped["x_um"]) - float(x)) > 0.001
                       or abs(float(mapped["y_um"]) - float(y)) > 0.001):
            faults.append(f"pin {name} on {layers} at {x} {y}, the pin map gives {mapped['layer']} at "
                          f"{mapped['x_um']} {mapped['y_um']}")
    if not macro or macro[0][1] == "none":
        faults.append("the block's macro is not found after reading the LEF views")
    else:
        _, name, _, kind, _, width, height = macro[0]
        if kind != "BLOCK":
            faults.append(f"macro class {kind}, not BLOCK")
        if abs(float(width) - (die[2] - die[0])) > 0.0005 or abs(float(height) - (die[3] - die[1])) > 0.0005:
            faults.append(f"macro size {width} x {height}, the die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
        if not obstructions or int(obstructions[0][1]) == 0:
            faults.append("the macro has no obstruction")
        faults += compare_pins(pins, ports, "LEF pin")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if supplies.get(supply, ("", ""))[0] != use:
                faults.append(f"no {use.lower()} pin {supply}")
    detail = ""
    if macro and macro[0][1] != "none" and obstructions:
        detail = (f"macro {macro[0][1]} {macro[0][5]} x {macro[0][6]} um as the die, {len(pins)} signal pins "
                  f"as the netlist ports and the pin map, "
                  + ", ".join(f"{name} on {layers}" for name, (_, layers) in sorted(supplies.items()))
                  + f", obstructions on {' '.join(obstructions[0][2:])}")
    results.judge("abstract LEF", faults, detail)


def check_liberty(mode, corner, log, ports, top, results):
    faults = list(log.faults)
    part_values(log, "kit", faults, warnings_allowed=True)
    part_values(log, "block", faults)
    values = part_values(log, "cell", faults)
    pins = {}
    found = False
    library = None
    clocked = {role: {} for role in CLOCKED_ROLES}
    for value in values:
        words = value.split()
        if words[:2] == ["cell", "none"]:
            faults.append("the block's cell is not found after reading the Liberty views")
        elif words[0] == "cell" and len(words) == 4 and words[2] == "library":
            found = True
            library = words[3]
        elif words[0] == "pin" and len(words) == 3:
            if words[1] in pins:
                faults.append(f"pin {words[1]} twice")
            pins[words[1]] = words[2]
        elif words[0] == "arcs" and len(words) == 4 and words[3].isdigit():
            if words[1] in clocked:
                clocked[words[1]][words[2]] = int(words[3])
        else:
            faults.append(f"unparsed line '{value}'")
    expected_library = model_name(top, mode, corner)
    clocks = MODE_CLOCKS[mode]
    if found:
        faults += compare_pins(pins, ports, "Liberty pin")
        if library != expected_library:
            faults.append(f"library {library}, not {expected_library}")
        for role, what in CLOCKED_ROLES.items():
            for clock in sorted(clocks):
                if not clocked[role].get(clock):
                    faults.append(f"no {what} arc from {clock}")
            for pin, count in sorted(clocked[role].items()):
                if pin not in clocks:
                    faults.append(f"{count} {what} arcs from {pin}, which is no clock of {mode}")
    elif not any(value.split()[:2] == ["cell", "none"] for value in values):
        faults.append("no cell line")
    counts = ", ".join(f"{sum(clocked[role].get(clock, 0) for clock in clocks)} {what}"
                       for role, what in CLOCKED_ROLES.items())
    results.judge(f"Liberty {mode} {corner}", faults[:8], f"library {library} found with the kit's {corner} "
                  f"Liberty, {len(pins)} pins with the netlist's directions, arcs from "
                  f"{' and '.join(sorted(clocks))} alone ({counts})")


def check_link(log, module, results, item):
    faults = list(log.faults)
    part_values(log, "kit", faults, warnings_allowed=True)
    black_boxes = {match.group(1) for match in map(BLACK_BOX.match, log.part("link", faults)) if match}
    values = part_values(log, "link", faults, skip=BLACK_BOX)
    counts = [int(value.split()[1]) for value in values if value.startswith("instances ")]
    if not counts:
        faults.append("no instance count")
    elif counts[0] != len(module.instances):
        faults.append(f"{counts[0]} instances linked, the netlist holds {len(module.instances)}")
    # a cell without a timing view is accepted only where none of its instances connects
    physical = 0
    for instance in module.instances.values():
        if instance.master in black_boxes:
            if any(instance.pins.values()):
                faults.append(f"{instance.name} ({instance.master}) has no timing view and is connected")
                break
            physical += 1
    families = sorted({re.match(r"[A-Z]*", master).group(0) for master in black_boxes})
    results.judge(item, faults, f"{len(module.instances)} instances, every connected cell found in the kit's "
                  f"and the SRAMs' Liberty; {physical} unconnected instances of {len(black_boxes)} cells have "
                  f"no timing view ({', '.join(families) or 'none'})")


def check_parasitics(log, module, results):
    faults = list(log.faults)
    part_values(log, "spef", faults)
    counts = {}
    listed = []
    for line in log.part("annotation", faults):
        match = DRIVERS.match(line)
        if match:
            counts.setdefault(match.group(2), int(match.group(1)))
        elif line.startswith(" ") and line.strip() and " " not in line.strip():
            listed.append(line.strip())
        else:
            faults.append(f"unparsed line in the annotation report: '{line[:120]}'")
    if set(counts) != {"unannotated", "partially unannotated"}:
        faults.append("the annotation report gives no count of unannotated and partially unannotated drivers")
    elif len(listed) != counts["unannotated"] + counts["partially unannotated"]:
        faults.append(f"the annotation report lists {len(listed)} drivers for "
                      f"{counts['unannotated'] + counts['partially unannotated']} counted")
    elif counts["partially unannotated"]:
        faults.append(f"{counts['partially unannotated']} drivers partially annotated")
    # a driver pin that drives no net has nothing to annotate
    loose = []
    for pin in listed:
        name, _, pin_name = pin.replace("\\", "").rpartition("/")
        instance = module.instances.get(name)
        if instance is None or instance.pins.get(pin_name):
            faults.append(f"net of {pin} unannotated")
        else:
            loose.append(pin)
    detail = "every net of the netlist read and annotated"
    if loose:
        detail += (f"; {len(loose)} drivers left without a net and so without parasitics "
                   f"({', '.join(loose[:3])}{' ...' if len(loose) > 3 else ''})")
    results.judge("SPEF", faults[:8], detail)


def check_constraints(log, mode, results):
    faults = list(log.faults)
    values = part_values(log, "sdc", faults)
    clocks = [value.split()[1:] for value in values if value.startswith("clocks")]
    if not clocks or not clocks[0]:
        faults.append("no clock defined")
    elif set(clocks[0]) != MODE_CLOCKS[mode]:
        faults.append(f"clocks {' '.join(clocks[0])}, not those of {mode} ({' '.join(sorted(MODE_CLOCKS[mode]))})")
    results.judge(f"SDC {mode}", faults[:8], f"read on the linked netlist without warnings, clocks "
                  f"{' '.join(clocks[0]) if clocks else ''}")


def check_gds(path, top, die, results):
    faults = []
    try:
        import klayout.db as db
    except ImportError as error:
        results.judge("GDS", [f"no KLayout module in {sys.executable}: {error}"], "")
        return
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        results.judge("GDS", [f"cannot read {path}: {str(error)[:200]}"], "")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"top cells {tops}, not {top} alone")
        results.judge("GDS", faults, "")
        return
    box = layout.top_cell().dbbox()
    bounds = [box.left, box.bottom, box.right, box.top]
    if any(abs(found - expected) > 0.0005 for found, expected in zip(bounds, die)):
        faults.append(f"bounding box {bounds}, the die is {die}")
    results.judge("GDS", faults, f"top cell {top}, {layout.cells()} cells, bounding box "
                  f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um as the die")


def check_chains(path, module, ports, results):
    faults = []
    chains = []
    try:
        with open(path) as stream:
            for line in stream:
                text = line.rstrip("\n")
                if not text.strip() or text.startswith("#"):
                    continue
                match = CHAIN.match(text)
                if match:
                    chains.append([match.groups(), []])
                elif text.startswith("  ") and chains and len(text.split()) == 1:
                    chains[-1][1].append(text.strip())
                else:
                    faults.append(f"unparsed line '{text[:120]}'")
    except OSError as error:
        results.judge("scan chains", [str(error)], "")
        return
    flops = {instance.name for instance in module.instances.values() if SCAN_FLOP.match(instance.master)}
    seen = {}
    ends = []
    for (index, scan_in, scan_out, clock, length, _), members in chains:
        ends += [scan_in, scan_out]
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            faults.append(f"chain {index}: {scan_in} or {scan_out} is no scan port of the netlist")
        if int(length) != len(members):
            faults.append(f"chain {index}: length {length}, {len(members)} flops listed")
        for name in members:
            if name in seen:
                faults.append(f"{name} on chains {seen[name]} and {index}")
            seen[name] = index
    if len(set(ends)) != len(ends):
        faults.append("a scan port serves two chains")
    scan_ports = {name for name in ports if name.startswith(("scan_in[", "scan_out["))}
    if set(ends) != scan_ports:
        faults.append(f"{len(scan_ports - set(ends))} scan ports on no chain")
    off_chain = sorted(flops - set(seen))
    not_flops = sorted(set(seen) - flops)
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops of the netlist on no chain: {', '.join(off_chain[:3])}")
    if not_flops:
        faults.append(f"{len(not_flops)} listed names that are no scan flop of the netlist: {', '.join(not_flops[:3])}")
    if not chains:
        faults.append("no chain")
    lengths = [len(members) for _, members in chains] or [0]
    results.judge("scan chains", faults[:8], f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"each of the netlist's {len(flops)} scan flops once")


def read_pin_map(path, faults):
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            for row in reader:
                if None in row or any(value is None for value in row.values()):
                    faults.append(f"unparsed row {list(row.values())[:3]}")
                    continue
                rows.append(row)
    except OSError as error:
        faults.append(str(error))
    return rows


def check_pin_map(rows, faults, ports, results):
    signals = {}
    supplies = {}
    for row in rows:
        if row["use"] == "signal":
            if row["pin"] in signals:
                faults.append(f"{row['pin']} twice")
            signals[row["pin"]] = row["direction"]
            if row["edge"] not in ("west", "east", "south", "north"):
                faults.append(f"{row['pin']} on no edge")
        else:
            supplies.setdefault(row["pin"], set()).add((row["use"], row["layer"]))
    faults += compare_pins(signals, ports, "pin map row")
    for supply, use in (("VDD", "power"), ("VSS", "ground")):
        if supplies.get(supply) != {(use, "M9")}:
            faults.append(f"{supply} is not given as {use} on M9 alone")
    results.judge("pin map", faults[:8], f"{len(signals)} signal pins, each netlist port once with its "
                  f"direction, {sum(1 for row in rows if row['use'] != 'signal')} supply straps on M9")


def main():
    parser = argparse.ArgumentParser(description="read-back of the hand-off views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF, for the die")
    parser.add_argument("--kit", required=True, help="kit views folder with kit.tcl")
    parser.add_argument("--top", default="station_correlator")
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top = args.top
    files = {
        "GDS": views / f"{top}.gds", "abstract LEF": views / f"{top}.lef", "netlist": views / f"{top}.v",
        "SPEF": views / f"{top}.spef", "scan chains": views / f"{top}_scan_chains.txt",
        "pin map": views / f"{top}_pins.csv", "DEF": Path(args.def_file), "kit": Path(args.kit) / "kit.tcl",
    }
    files.update({f"SDC {mode}": views / f"{top}_{mode}.sdc" for mode in MODES})
    files.update({f"Liberty {mode} {corner}": views / f"{model_name(top, mode, corner)}.lib"
                  for mode in MODES for corner in CORNERS})
    results = Results()
    missing = [f"{name} ({path})" for name, path in files.items() if not path.is_file()]
    results.judge("files", [f"missing {', '.join(missing)}"] if missing else [],
                  f"{len(files)} files present")
    if missing:
        print("\n".join(results.lines))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {step: pool.submit(run_step, step, args, work) for step in STEPS}

        try:
            module = read_netlist(str(files["netlist"]), top)
            die = read_die(files["DEF"])
        except (OSError, NetlistError, ValueError) as error:
            results.judge("netlist", [f"cannot read: {error}"], "")
            print("\n".join(results.lines))
            print(f"{results.passed} passed, {results.failed} failed")
            return 1
        ports = dict(module.port_bits())
        map_faults = []
        pin_rows = read_pin_map(files["pin map"], map_faults)
        pin_map = {row["pin"]: row for row in pin_rows if row.get("use") == "signal"}

        check_gds(files["GDS"], top, die, results)
        check_chains(files["scan chains"], module, ports, results)
        check_pin_map(pin_rows, map_faults, ports, results)

        logs = {}
        for step, run in runs.items():
            log, error = run.result()
            if error:
                results.judge(step, [error], "")
            logs[step] = log

    if logs["lef"]:
        check_lef(logs["lef"], die, ports, pin_map, results)
    for mode in MODES:
        for corner in CORNERS:
            if logs[f"liberty_{mode}_{corner}"]:
                check_liberty(mode, corner, logs[f"liberty_{mode}_{corner}"], ports, top, results)
    if logs["parasitics"]:
        check_link(logs["parasitics"], module, results, "netlist")
        check_parasitics(logs["parasitics"], module, results)
        check_constraints(logs["parasitics"], "func", results)
    for mode in TEST_MODES:
        if logs[f"sdc_{mode}"]:
            check_constraints(logs[f"sdc_{mode}"], mode, results)

    print("\n".join(results.lines))
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
