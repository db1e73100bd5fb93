#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import NetlistError, lef_pin_directions, read_netlist, walk

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG|fakeram)")
SUMMARY = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")

HEADER = """\
# Scan chains of {top}, traced from {netlist}.
#
# Shift mode: test_mode = 1 and scan_enable = 1 for the whole test, scan_clk at
# 100 MHz (10 ns). Both clock domains then shift on scan_clk, and the resets are
# held inactive inside the block.
#
# Every scan flip-flop is an SDFH, which has only the inverting output QN. Each
# flop takes its scan input on SI and passes the chain on from QN, through hold
# and repair buffers, so the chain inverts at every flop. Flop k of a chain
# (k = 1 next to scan_in) captures the bit shifted in inverted k - 1 times, and
# scan_out gives it inverted once per flop (and once per inverter on the path):
# a chain whose "inverting" field reads yes returns the complement of what was
# shifted in, "length" shifts earlier.
#
# One line per chain gives its ports, the clock domain of its flops in the
# functional mode, its length and its polarity, and is followed by its flops
# in shift order, first (next to scan_in) to last (next to scan_out). Names are
# those of the netlist view, where each is one escaped identifier.
"""


class ChainError(Exception):
    pass


class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.loads = defaultdict(list)
        self.driver = {}
        self.clock_cache = {}
        for name, direction in module.port_bits():
            if direction == "input":
                self.driver[name] = ("port", name)
        for instance in module.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                raise ChainError(f"no LEF view of {instance.master}")
            for pin, nets in instance.pins.items():
                for net in nets:
                    if pins.get(pin) == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def next_stops(self, net, scan_outs):
        # scan inputs and scan_out ports reached from a net through buffers and
        # inverters, with the number of inverters passed
        found = []

        def step(item):
            net, inversions = item
            if net in scan_outs:
                found.append((net, inversions))
            following = []
            for instance, pin in self.loads[net]:
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    found.append((instance, inversions))
                elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                    output = instance.pins.get("Y", [])
                    passed = 1 if INVERTER.match(instance.master) else 0
                    following += [(each, inversions + passed) for each in output]
            return following

        walk((net, 0), step, key=lambda item: item[0])
        return found

    def clock_ports(self, net):
        # ports in the fan-in of a clock pin, through clock gates and combinational cells
        if net in self.clock_cache:
            return self.clock_cache[net]
        found = set()

        def step(net):
            driver = self.driver.get(net)
            if driver is None:
                return []
            instance, pin = driver
            if instance == "port":
                found.add(pin)
                return []
            if instance.master.startswith("ICG"):
                return instance.pins.get("CLK", [])
            if SEQUENTIAL.match(instance.master):
                return []
            pins = self.directions[instance.master]
            return [each for input_pin, nets in instance.pins.items() if pins.get(input_pin) == "input" for each in nets]

        walk(net, step)
        self.clock_cache[net] = found
        return found


def trace(connectivity, scan_in, scan_outs, clocks):
    chain = []
    inversions = 0
    net = scan_in
    while True:
        stops = connectivity.next_stops(net, scan_outs)
        if len(stops) != 1:
            names = [stop[0] if isinstance(stop[0], str) else stop[0].name for stop in stops]
            raise ChainError(f"{scan_in}: after {len(chain)} flops, {len(stops)} next stops {names[:4]}")
        stop, passed = stops[0]
        inversions += passed
        if isinstance(stop, str):
            break
        if stop in chain:
            raise ChainError(f"{scan_in}: the chain loops at {stop.name}")
        chain.append(stop)
        inversions += 1
        net = stop.pins["QN"][0]
    domains = set()
    for flop in chain:
        reached = connectivity.clock_ports(flop.pins["CLK"][0]) & set(clocks)
        if len(reached) != 1:
            raise ChainError(f"{flop.name} is clocked from {sorted(reached) or 'no clock port'}")
        domains |= reached
    if len(domains) != 1:
        raise ChainError(f"{scan_in} mixes the clock domains {sorted(domains)}")
    return chain, stop, domains.pop(), inversions % 2 == 1


def read_summary(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            match = SUMMARY.match(line.strip())
            if not match:
                raise ChainError(f"{path}: cannot read '{line.strip()}'")
            index, clock, length, first, last = match.groups()
            chains[int(index)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chains of a routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell in the netlist")
    parser.add_argument("--top", default="station_correlator")
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"], help="functional clock ports")
    parser.add_argument("--summary", help="the stitch stage's chain summary to compare with")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        module = read_netlist(args.netlist, args.top)
        connectivity = Connectivity(module, lef_pin_directions(args.lef))
        ports = [name for name, _ in module.port_bits()]
        scan_ins = [name for name in ports if name.startswith("scan_in[")]
        scan_outs = {name for name in ports if name.startswith("scan_out[")}
        if not scan_ins or len(scan_ins) != len(scan_outs):
            raise ChainError(f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports")
        chains = [(scan_in, *trace(connectivity, scan_in, scan_outs, args.clocks)) for scan_in in scan_ins]

        flops = [instance for instance in module.instances.values() if SCAN_FLOP.match(instance.master)]
        on_chains = [flop for _, chain, _, _, _ in chains for flop in chain]
        if len(on_chains) != len(set(on_chains)):
            raise ChainError("a flop sits on two chains")
        left_out = set(flop.name for flop in flops) - set(flop.name for flop in on_chains)
        if left_out:
            raise ChainError(f"{len(left_out)} scan flops are on no chain, {sorted(left_out)[:4]}")
        ends = [scan_out for _, _, scan_out, _, _ in chains]
        if len(set(ends)) != len(ends):
            raise ChainError("two chains end on one scan_out port")

        if args.summary:
            summary = read_summary(args.summary)
            for scan_in, chain, _, clock, _ in chains:
                index = int(scan_in[scan_in.index("[") + 1:-1])
                traced = (clock, len(chain), chain[0].name, chain[-1].name)
                if summary.get(index) != traced:
                    raise ChainError(f"chain {index} traced as {traced}, the stitch summary gives {summary.get(index)}")
            if len(summary) != len(chains):
                raise ChainError(f"the stitch summary lists {len(summary)} chains, {len(chains)} traced")
    except (OSError, NetlistError, ChainError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    with open(args.out, "w") as stream:
        stream.write(HEADER.format(top=args.top, netlist=args.netlist))
        for index, (scan_in, chain, scan_out, clock, inverting) in enumerate(chains):
            stream.write(f"\nchain {index} scan_in {scan_in} scan_out {scan_out} clock {clock} "
                         f"length {len(chain)} inverting {'yes' if inverting else 'no'}\n")
            for flop in chain:
                stream.write(f"  {flop.name}\n")
    lengths = [len(chain) for _, chain, _, _, _ in chains]
    compared = ", as the stitch summary" if args.summary else ""
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(on_chains)} flops{compared}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
