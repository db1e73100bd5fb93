#!/usr/bin/env python3
"""Fan-in cones of the registers and outputs that the patched RTL changes, taken from its
synthesis and written as a Tcl edit list for the routed database. A net of a cone that is
proved equal to a net of the start layout is taken from the layout, so that only the logic
that differs is added."""

import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

from net_match import BUFFER, Cnf, MatchError, Side, Vectors, evaluate, liberty_functions, prove, solve
from netlist import NetlistError, lef_pin_directions, read_netlist, walk

FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
# gates that join an old net with another: (operation, output inverted)
JOINS = (("and", False), ("or", False), ("and", True), ("or", True))
JOIN_CELLS = {("and", False): "AND2x2_ASAP7_75t_L", ("or", False): "OR2x2_ASAP7_75t_L",
              ("and", True): "NAND2x1_ASAP7_75t_L", ("or", True): "NOR2x1_ASAP7_75t_L"}
# the register kind that synthesis appends to a register's name
KIND = re.compile(r"\$_[A-Z0-9_]+_$")


class ConeError(Exception):
    pass


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(name):
    if re.search(r"[{}\s]", name):
        raise ConeError(f"name not written as a Tcl word: {name}")
    return "{" + name + "}"


class Design:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        for name, direction in module.port_bits():
            if direction == "input":
                self.inputs.add(name)
                self.driver[name] = ("port", name)
            else:
                self.outputs.add(name)
        for instance in module.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                raise ConeError(f"no LEF view of {instance.master}")
            # bus pins of the macros, most significant bit first
            for pin, nets in list(instance.pins.items()):
                if pin not in pins and f"{pin}[0]" in pins:
                    del instance.pins[pin]
                    for index, net in enumerate(nets):
                        instance.pins[f"{pin}[{len(nets) - 1 - index}]"] = [net]
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    raise ConeError(f"{instance.master} has no pin {pin}")
                if pins[pin] == "output":
                    for net in nets:
                        if net in self.driver:
                            raise ConeError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin)
        self.registers = {name for name, instance in module.instances.items() if FLOP.match(instance.master)}

    def input_pins(self, instance):
        pins = self.directions[instance.master]
        return [(pin, nets) for pin, nets in instance.pins.items() if pins[pin] != "output"]

    def leaf(self, net):
        # what a cone stops at: a register, macro or clock gate output, or an input port
        if "'" in net:
            raise ConeError(f"constant {net} in a cone")
        driver = self.driver.get(net)
        if driver is None:
            raise ConeError(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        if FLOP.match(instance.master) or MACRO.match(instance.master) or CLOCK_GATE.match(instance.master):
            return ("pin", instance.name, pin)
        return None

    def cone(self, net, gates, reused=None, found=None):
        # gates between net and the leaves, in the order that drives them; a net of reused
        # is a leaf too, and lands in found
        def step(net):
            if self.leaf(net) is not None:
                return []
            if reused is not None and net in reused:
                found[net] = reused[net]
                return []
            instance, _ = self.driver[net]
            if instance.name in gates:
                return []
            gates[instance.name] = instance
            return [each for _, nets in self.input_pins(instance) for each in nets]

        walk(net, step)

    def reads(self, net, wanted, memo):
        # whether the cone of net reads the output of one of the wanted registers
        if net in memo:
            return memo[net]
        memo[net] = False
        leaf = self.leaf(net)
        if leaf is not None:
            memo[net] = leaf[0] == "pin" and leaf[1] in wanted
            return memo[net]
        instance, _ = self.driver[net]
        memo[net] = any(self.reads(each, wanted, memo) for _, nets in self.input_pins(instance) for each in nets)
        return memo[net]


def reads_new_registers(design, new):
    # whether each net of the synthesis reads a new register
    memo = {}

    def reads(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                memo[current] = leaf[0] == "pin" and leaf[1] in new
                pending.pop()
                continue
            instance, _ = design.driver[current]
            inputs = [each for _, nets in design.input_pins(instance) for each in nets]
            missing = [each for each in inputs if each not in memo]
            if missing:
                pending += missing
                continue
            memo[current] = any(memo[each] for each in inputs)
            pending.pop()
        return memo[net]

    return reads


def output_net(design, instance):
    nets = [net for pin, nets in instance.pins.items() if design.directions[instance.master][pin] == "output"
            for net in nets]
    return nets[0] if len(nets) == 1 else None


def keep_old_logic(design, layout, functions, constants, vectors, roots, reused, new, changed, cone_nets,
                   wanted, found_in, preference, args, log, untouchable):
    """Changed nets of the synthesis made by kept gates of the layout: {net: (gate name,
    gate output, {pin: ("synthesis", net) or ("layout", net)})}, each proved."""
    reads_new = reads_new_registers(design, new)
    loads = defaultdict(list)
    for instance in layout.module.instances.values():
        for pin, nets in layout.input_pins(instance):
            for net in nets:
                loads[net].append((instance, pin))

    def is_logic(instance):
        return not (FLOP.match(instance.master) or MACRO.match(instance.master) or CLOCK_GATE.match(instance.master)
                    or TIE.match(instance.master))

    # nets of the layout whose fanout ends only at the data pins of changed registers
    exclusive_memo = {}

    def exclusive(net):
        if net not in exclusive_memo:
            verdict = net not in layout.outputs and bool(loads[net])
            for instance, pin in loads[net]:
                if not verdict:
                    break
                if FLOP.match(instance.master):
                    verdict = pin == "D" and instance.name in changed
                elif not is_logic(instance):
                    verdict = False
                else:
                    following = output_net(layout, instance)
                    verdict = following is not None and exclusive(following)
            exclusive_memo[net] = verdict
        return exclusive_memo[net]

    # the exclusive nets in the fanin of a net, where a kept gate would change its value
    def exclusive_fanin(net):
        found = set()

        def step(current):
            driver = layout.driver.get(current)
            if driver is None or driver[0] == "port" or not exclusive(current) or not is_logic(driver[0]):
                return []
            found.add(current)
            return [each for _, nets in layout.input_pins(driver[0]) for each in nets]

        walk(net, step)
        return found

    new_keys = {("pin", name, pin) for name in new for pin, nets in design.module.instances[name].pins.items()
                if design.directions[design.module.instances[name].master][pin] == "output"}
    changed_nets = [net for net in cone_nets if design.leaf(net) is None and net not in reused and reads_new(net)]

    # from the roots down, so that a kept gate near a register saves the most
    order = []
    seen = set()
    pending = list(roots.values())
    while pending:
        net = pending.pop(0)
        if net in seen or design.leaf(net) is not None or net in reused:
            continue
        seen.add(net)
        order.append(net)
        instance, _ = design.driver[net]
        pending += [each for _, nets in design.input_pins(instance) for each in nets]

    cost_memo = {}

    def cost(net):
        if net not in cost_memo:
            cone = {}
            design.cone(net, cone, reused, {})
            cost_memo[net] = len(cone) + 1
        return cost_memo[net]

    # Signatures rarely reach a decode of one address, so each failed proof adds its
    # counterexample to the vectors and the search runs again.
    for round_index in range(args.keep_rounds):
        candidates = defaultdict(list)
        layout_equal = defaultdict(list)
        for net in layout.driver:
            if net in untouchable:
                continue
            driver = layout.driver[net][0]
            value = found_in.signature(net, vectors)
            if value not in (0, vectors.mask):
                layout_equal[value].append(net)
            if driver != "port" and is_logic(driver) and exclusive(net):
                candidates[value].append(net)

        # one pass with the new registers' outputs held at 0, then one at 1 for what is left
        best = {}
        outputs = {}
        protected = set()
        for other, _ in reused.values():
            protected |= exclusive_fanin(other)
        for value in (0, 1):
            held = Side(design, functions, constants, "held", {key: value for key in new_keys})
            partners = defaultdict(list)
            for net in changed_nets:
                partners[held.signature(net, vectors)].append(net)
            for net in order:
                if net not in changed_nets or net in best:
                    continue
                target = wanted.signature(net, vectors)
                # a moved input reads only nets before this one, or the kept gates would make a loop
                cone = {}
                design.cone(net, cone)
                before = {each for instance in cone.values() for _, nets in instance.pins.items() for each in nets}
                for output in sorted(candidates.get(held.signature(net, vectors), []), key=preference):
                    if output in protected or output in outputs:
                        continue
                    gate = layout.driver[output][0]
                    function = functions[gate.master][layout.driver[output][1]]
                    # each input kept, or moved to its cheapest partner; the cheapest choice that
                    # makes the changed net wins
                    choices = []
                    for pin, nets in layout.input_pins(gate):
                        source = nets[0]
                        options = [(0, "layout", source, found_in.signature(source, vectors))]
                        moved = [each for each in partners.get(found_in.signature(source, vectors), [])
                                 if each != net and each in before]
                        if moved:
                            partner = min(moved, key=lambda each: (cost(each), each))
                            options.append((cost(partner), "synthesis", partner, wanted.signature(partner, vectors)))
                        choices.append((pin, options))
                    chosen = None
                    for combination in itertools.product(*(options for _, options in choices)):
                        values = {pin: option[3] for (pin, _), option in zip(choices, combination)}
                        total = sum(option[0] for option in combination)
                        if (chosen is None or total < chosen[0]) and evaluate(function, values, vectors.mask) == target:
                            chosen = (total, combination)
                    if chosen is None:
                        continue
                    pins = {pin: (option[1], option[2]) for (pin, _), option in zip(choices, chosen[1])}
                    fanin = set()
                    for kind, source in pins.values():
                        if kind == "layout":
                            fanin |= exclusive_fanin(source) | {source}
                    if fanin & set(outputs):
                        continue
                    best[net] = ("keep", gate.name, output, pins)
                    outputs[output] = net
                    protected |= fanin
                    break

            # Where no gate can be kept, a changed net that is its old net of the layout joined by
            # one gate with a cheap net of its cone is made so: t = (a op b), either one inverted.
            for net in order:
                if net not in changed_nets or net in best:
                    continue
                target = wanted.signature(net, vectors)
                held_value = held.signature(net, vectors)
                olds = [(each, False) for each in layout_equal.get(held_value, [])] + \
                    [(each, True) for each in layout_equal.get(held_value ^ vectors.mask, [])]
                olds = [(old, inverted) for old, inverted in olds
                        if old not in outputs and not (exclusive_fanin(old) & set(outputs))]
                if not olds:
                    continue
                old, old_inverted = min(olds, key=lambda entry: preference(entry[0]))
                old_value = found_in.signature(old, vectors) ^ (vectors.mask if old_inverted else 0)
                cone = {}
                design.cone(net, cone)
                before = {each for instance in cone.values() for _, nets in instance.pins.items() for each in nets
                          if "'" not in each}
                found = None
                for other in sorted(before - {net}, key=lambda each: (cost(each) if design.leaf(each) is None else 0, each)):
                    price = (cost(other) if design.leaf(other) is None else 0) + 1 + old_inverted
                    if price >= cost(net) or (found is not None and price >= found[0]):
                        continue
                    value = wanted.signature(other, vectors)
                    for other_inverted in (False, True):
                        seen = value ^ (vectors.mask if other_inverted else 0)
                        for operation, output_inverted in JOINS:
                            result = (old_value & seen) if operation == "and" else (old_value | seen)
                            if output_inverted:
                                result ^= vectors.mask
                            if result == target and (found is None or price + other_inverted < found[0]):
                                found = (price + other_inverted, ("join", operation, output_inverted,
                                                                  (old, old_inverted), (other, other_inverted)))
                if found is not None:
                    best[net] = found[1]
                    protected |= exclusive_fanin(old) | {old}
        log(f"{sum(entry[0] == 'keep' for entry in best.values())} gates of the layout found to keep, "
            f"{sum(entry[0] == 'join' for entry in best.values())} changed nets found as an old net joined with another")

        # each proved on its own: the kept or joining gate, reading its inputs, equals the changed net
        proved = {}
        counterexamples = []
        for net, entry in sorted(best.items()):
            cnf = Cnf()
            if entry[0] == "keep":
                _, gate_name, output, pins = entry
                gate = layout.module.instances[gate_name]
                function = functions[gate.master][layout.driver[output][1]]
                literals = {pin: cnf.net(wanted if kind == "synthesis" else found_in, source)
                            for pin, (kind, source) in pins.items()}
                right = cnf.tree(function, literals)
            else:
                _, operation, output_inverted, (old, old_inverted), (other, other_inverted) = entry
                literals = {"A": cnf.net(found_in, old) * (-1 if old_inverted else 1),
                            "B": cnf.net(wanted, other) * (-1 if other_inverted else 1)}
                right = cnf.tree((operation, [("var", "A"), ("var", "B")]), literals)
                if output_inverted:
                    right = -right
            left = cnf.net(wanted, net)
            cnf_path = os.path.join(args.work, "kept.cnf")
            proof_path = os.path.join(args.work, "kept.proof")
            if os.path.exists(proof_path):
                os.remove(proof_path)
            cnf.write(cnf_path, [[left, right], [-left, -right]])
            answer = solve(args.solver.split(), cnf_path, proof_path)
            if answer == "unsat":
                proved[net] = entry
            else:
                counterexamples.append({key: int(answer.get(variable, False)) for key, variable in cnf.variables.items()
                                        if key[0] in ("port", "pin")})
        log(f"round {round_index}: {len(proved)} of {len(best)} proved")
        if not counterexamples:
            break
        for bits in counterexamples:
            vectors.add(bits)
        wanted.values.clear()
        found_in.values.clear()
        cost_memo.clear()
    return proved


class SubstitutedSide(Side):
    """The layout with some of its nets cut and driven anew: such a net is a cut point of its
    own in a proof, and its value in the signatures is the one given."""

    def __init__(self, design, functions, constants, tag, substituted):
        super().__init__(design, functions, constants, tag)
        self.substituted = substituted

    def seed(self, values):
        self.values.clear()
        self.values.update(values)

    def cut(self, net):
        if net in self.substituted:
            return ("substituted", net)
        return super().cut(net)


def drive_layout_nets_anew(design, layout, functions, constants, vectors, roots, reused, new, changed,
                           cone_nets, wanted, found_in, preference, args, log, untouchable):
    """Layout nets driven anew: ({layout net: (synthesis net, inverted)}, registers covered,
    layout nets whose value changes). A net of the layout whose fanout ends only at the data
    pins of changed registers is moved to a changed net of the synthesis that equals it with the
    new registers held at one value, so that the layout's own logic behind it makes the new data
    of those registers. A register counts as covered only where its data, with all the moves
    made, is proved equal to the synthesis."""
    reads_new = reads_new_registers(design, new)
    loads = defaultdict(list)
    for instance in layout.module.instances.values():
        for pin, nets in layout.input_pins(instance):
            for net in nets:
                loads[net].append((instance, pin))

    def is_logic(instance):
        return not (FLOP.match(instance.master) or MACRO.match(instance.master) or CLOCK_GATE.match(instance.master)
                    or TIE.match(instance.master))

    # the changed registers that a layout net reaches through logic, or None where it reaches
    # anything else; and the nets on the way
    reach_memo = {}

    def reach(net):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = None
        if net in layout.outputs or not loads[net]:
            return None
        registers = set()
        nets = {net}
        for instance, pin in loads[net]:
            if FLOP.match(instance.master):
                if pin != "D" or instance.name not in changed:
                    return None
                registers.add(instance.name)
            elif not is_logic(instance):
                return None
            else:
                following = output_net(layout, instance)
                below = reach(following) if following is not None else None
                if below is None:
                    return None
                registers |= below[0]
                nets |= below[1]
        reach_memo[net] = (registers, nets)
        return reach_memo[net]

    changed_nets = [net for net in cone_nets if design.leaf(net) is None and reads_new(net)]
    new_keys = {("pin", name, pin) for name in new for pin, nets in design.module.instances[name].pins.items()
                if design.directions[design.module.instances[name].master][pin] == "output"}
    cost_memo = {}

    def cost(net):
        if net not in cost_memo:
            cone = {}
            design.cone(net, cone, reused, {})
            cost_memo[net] = len(cone)
        return cost_memo[net]

    register_data = {name: net for (kind, name), net in roots.items() if kind == "register" and name in changed}

    for round_index in range(args.keep_rounds):
        # candidates: each layout net nearest its source, with its cheapest changed net
        index = defaultdict(list)
        for net, (driver, _) in layout.driver.items():
            if net in untouchable or driver == "port" or not is_logic(driver) or reach(net) is None:
                continue
            index[found_in.signature(net, vectors)].append(net)
        chosen = {}
        for value in (0, 1):
            held = Side(design, functions, constants, "held", {key: value for key in new_keys})
            for net in sorted(changed_nets, key=lambda each: (cost(each), each)):
                signature = held.signature(net, vectors)
                for inverted, key in ((False, signature), (True, signature ^ vectors.mask)):
                    for layout_net in sorted(index.get(key, []), key=preference):
                        if layout_net not in chosen:
                            chosen[layout_net] = (net, inverted)
        # a net behind another candidate is left to that one
        behind = set()
        for layout_net in chosen:
            behind |= reach(layout_net)[1] - {layout_net}
        chosen = {net: entry for net, entry in chosen.items() if net not in behind}

        # the moves under which registers come out right, none of them idle
        substituted = SubstitutedSide(layout, functions, constants, "substituted", {})

        def settle(moves):
            while moves:
                substituted.substituted = dict(moves)
                substituted.seed({net: wanted.signature(source, vectors) ^ (vectors.mask if inverted else 0)
                                  for net, (source, inverted) in moves.items()})
                reached = set()
                for layout_net in moves:
                    reached |= reach(layout_net)[0]
                right = {name for name in reached if name in register_data and
                         substituted.signature(layout.module.instances[name].pins["D"][0], vectors) ==
                         wanted.signature(register_data[name], vectors)}
                # a register behind a move that does not come out right gets a copied cone as before
                idle = {net for net in moves if not (reach(net)[0] & right)}
                if not idle:
                    return moves, right
                moves = {net: entry for net, entry in moves.items() if net not in idle}
            return {}, set()

        # gates to copy: the cones of the registers left, with no net taken whose value a move
        # changes, and the cones of the moved nets' sources
        def price(moves, right):
            affected = set()
            for layout_net in moves:
                affected |= reach(layout_net)[1]
            taken = {net: entry for net, entry in reused.items() if entry[0] not in affected}
            gates = {}
            for (kind, name), net in roots.items():
                if kind != "register" or name not in right:
                    design.cone(net, gates, taken, {})
            for source, _ in moves.values():
                design.cone(source, gates, taken, {})
            return len(gates)

        baseline = price({}, set())
        chosen, covered = settle(chosen)
        best = price(chosen, covered)
        # drop moves one at a time while that lowers the price
        while chosen:
            trials = []
            for layout_net in sorted(chosen):
                moves, right = settle({net: entry for net, entry in chosen.items() if net != layout_net})
                trials.append((price(moves, right), layout_net, moves, right))
            cheapest = min(trials, key=lambda trial: (trial[0], trial[1]))
            if cheapest[0] >= best:
                break
            best, _, chosen, covered = cheapest
        if not chosen or best >= baseline:
            log(f"layout nets to drive anew: none taken ({best} gates to copy with them, {baseline} without)")
            return {}, set(), set()
        substituted.substituted = dict(chosen)

        # each covered register proved with all moves made
        substituted.values.clear()
        counterexamples = []
        for name in sorted(covered):
            cnf = Cnf()
            left = cnf.net(wanted, register_data[name])
            right = cnf.net(substituted, layout.module.instances[name].pins["D"][0])
            links = []
            for layout_net, (source, inverted) in sorted(chosen.items()):
                key = ("substituted", layout_net)
                if key in cnf.variables:
                    cut = cnf.variables[key]
                    literal = cnf.net(wanted, source) * (-1 if inverted else 1)
                    links += [[-cut, literal], [cut, -literal]]
            cnf_path = os.path.join(args.work, "driven.cnf")
            proof_path = os.path.join(args.work, "driven.proof")
            if os.path.exists(proof_path):
                os.remove(proof_path)
            cnf.write(cnf_path, links + [[left, right], [-left, -right]])
            answer = solve(args.solver.split(), cnf_path, proof_path)
            if answer != "unsat":
                counterexamples.append({key: int(answer.get(variable, False)) for key, variable in cnf.variables.items()
                                        if key[0] in ("port", "pin")})
        log(f"round {round_index}: {len(chosen)} layout nets to drive anew, {len(covered)} registers covered, "
            f"{len(covered) - len(counterexamples)} proved; {best} gates to copy with them, {baseline} without")
        if not counterexamples:
            affected = set()
            for layout_net in chosen:
                affected |= reach(layout_net)[1]
            return chosen, covered, affected
        for bits in counterexamples:
            vectors.add(bits)
        wanted.values.clear()
        found_in.values.clear()
        cost_memo.clear()
    raise ConeError(f"layout nets driven anew still unproved after {args.keep_rounds} rounds")


def read_points(path):
    points = {"differs": [], "new": [], "gone": []}
    resting = None
    with open(path) as stream:
        for line in stream:
            kind, _, value = line.strip().partition(" ")
            if kind == "resting":
                resting = int(value)
            elif kind in points:
                points[kind].append(value)
            else:
                raise ConeError(f"{path}: line not read: {line.strip()}")
    if resting is None:
        raise ConeError(f"{path}: no resting count")
    return points, resting


def main():
    # the walks over the layout's fanout recurse once for each level of logic
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--points", required=True, help="points that differ, from the register-by-register comparison")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="Tcl edit list")
    parser.add_argument("--report", required=True, help="changed registers and outputs")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries with the cells' functions")
    parser.add_argument("--solver", required=True, help="command that solves a CNF file: CNF PROOF, exit 10 or 20")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--clock", action="append", default=[], help="clock port, whose network is left alone")
    parser.add_argument("--keep-rounds", type=int, default=6, help="searches for kept and joining gates")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L", help="cell that turns a layout net to its complement")
    args = parser.parse_args()

    try:
        directions = lef_pin_directions(args.lef)
        design = Design(read_netlist(args.netlist, args.top), directions)
        start = read_netlist(args.start, args.top)
        layout = Design(start, directions)
        points, resting = read_points(args.points)
        functions = liberty_functions(args.liberty)
        constants = {}
        for entry in args.constant:
            port, _, value = entry.partition("=")
            if value not in ("0", "1"):
                raise ConeError(f"constant {entry} is not PORT=0 or PORT=1")
            constants[port] = int(value)
    except (OSError, NetlistError, ConeError, MatchError) as error:
        print(f"FAIL cones: {error}")
        return 1

    start_registers = {name for name, instance in start.instances.items() if FLOP.match(instance.master)}
    faults = []
    new = set(points["new"])
    # a register that only changed its kind (an enable or reset added) keeps its place
    renamed = {}
    start_by_base = defaultdict(list)
    for name in start_registers:
        start_by_base[KIND.sub("", name)].append(name)
    gone = set(points["gone"])
    for name in sorted(new):
        matches = [old for old in start_by_base.get(KIND.sub("", name), []) if old in gone]
        if len(matches) == 1:
            renamed[name] = matches[0]
            gone.discard(matches[0])
    if gone:
        faults.append(f"registers that the patched RTL drops: {sorted(gone)[:5]}")
    for name in new:
        if name not in design.registers:
            faults.append(f"new register {name} is not in the synthesis")
        if name in start_registers:
            faults.append(f"new register {name} is already in the start layout")
    added = new - set(renamed)

    changed_registers = set()
    changed_outputs = set()
    for point in points["differs"]:
        name, _, pin = point.rpartition(":")
        if pin == "data" and name in design.registers:
            changed_registers.add(name)
        elif not name and pin in design.outputs:
            changed_outputs.add(pin)
        else:
            faults.append(f"point {point} is neither a register's data nor an output")

    # points that read a register without partner were not compared, so they count as changed
    memo = {}
    resting_points = set()
    for name in sorted(design.registers - new):
        if design.reads(design.module.instances[name].pins["D"][0], new, memo):
            resting_points.add(name)
    for name in sorted(design.outputs):
        if design.reads(name, new, memo):
            resting_points.add(name)
    new_reading = {name for name in new if design.reads(design.module.instances[name].pins["D"][0], new, memo)}
    if len(resting_points) + len(new_reading) != resting and len(resting_points) != resting:
        faults.append(f"{len(resting_points)} points read a new register, the comparison counts {resting}")
    changed_registers |= {name for name in resting_points if name in design.registers}
    changed_outputs |= {name for name in resting_points if name in design.outputs}
    changed_registers |= new
    if faults:
        for fault in faults:
            print(f"FAIL cones: {fault}")
        return 1

    # whole cones first: their nets are the ones that may be found in the layout
    gates = {}
    roots = {}
    try:
        for name in sorted(changed_registers):
            net = design.module.instances[name].pins["D"][0]
            roots[("register", name)] = net
            design.cone(net, gates)
        for name in sorted(changed_outputs):
            roots[("output", name)] = name
            design.cone(name, gates)
    except ConeError as error:
        print(f"FAIL cones: {error}")
        return 1
    whole_cones = len(gates)

    # equal or complementary nets of the layout, proved
    wanted = Side(design, functions, constants, "synthesis")
    found_in = Side(layout, functions, constants, "layout")
    vectors = Vectors("sector_enable")
    cone_nets = sorted({net for instance in gates.values() for pin, nets in instance.pins.items()
                        if directions[instance.master][pin] == "output" for net in nets} | set(roots.values()))
    loads = defaultdict(int)
    layout_loads = defaultdict(list)
    for instance in layout.module.instances.values():
        for pin, nets in layout.input_pins(instance):
            for net in nets:
                loads[net] += 1
                layout_loads[net].append((instance, pin))

    # Of several equal nets the one nearest its source is taken: a buffer's input before its
    # output, since the layout's hold buffers delay a net only for the ends behind them.
    def preference(net):
        driver = layout.driver[net][0]
        buffered = driver != "port" and BUFFER.match(driver.master) is not None
        return (buffered, loads[net], net)

    def log(line):
        print(f"cones: {line}")

    # Nets of the clock network, and the nets that steer its muxes and gates, are never taken:
    # a new load there slows a clock.
    fanout = defaultdict(list)
    for instance in layout.module.instances.values():
        for _, nets in layout.input_pins(instance):
            for net in nets:
                fanout[net].append(instance)
    clock_nets = set()

    def clock_step(net):
        clock_nets.add(net)
        return [output_net(layout, instance) for instance in fanout[net]
                if not FLOP.match(instance.master) and not MACRO.match(instance.master)
                and output_net(layout, instance) is not None]

    for port in args.clock:
        walk(port, clock_step)
    untouchable = set(clock_nets)
    for net in clock_nets:
        for instance in fanout[net]:
            if not FLOP.match(instance.master) and not MACRO.match(instance.master):
                untouchable.update(each for _, nets in layout.input_pins(instance) for each in nets)
    log(f"{len(untouchable)} nets of the clock network and its controls left alone")

    def layout_index():
        index = defaultdict(list)
        for net in layout.driver:
            if net in untouchable:
                continue
            value = found_in.signature(net, vectors)
            if value not in (0, vectors.mask):
                index[value].append(net)
        return index

    def candidates(refused):
        index = layout_index()
        matches = {}
        for net in cone_nets:
            if design.leaf(net) is not None:
                continue
            value = wanted.signature(net, vectors)
            options = [(other, False) for other in index.get(value, [])] + \
                [(other, True) for other in index.get(value ^ vectors.mask, [])]
            options = [option for option in options if (net, option) not in refused]
            if options:
                matches[net] = min(options, key=lambda option: (option[1], preference(option[0])))
        # only the matches that the walk from the roots reaches need a proof
        used = {}
        for net in roots.values():
            design.cone(net, {}, matches, used)
        return used

    try:
        reused = prove(candidates, wanted, found_in, vectors, args.solver.split(), args.work, log)
    except (MatchError, ConeError) as error:
        print(f"FAIL cones: {error}")
        return 1

    # Layout nets driven anew: the registers behind them keep the layout's logic, and the nets
    # that change their value are neither taken nor kept below.
    try:
        driven, covered, affected = drive_layout_nets_anew(
            design, layout, functions, constants, vectors, roots, reused, new, changed_registers - new, cone_nets,
            wanted, found_in, preference, args, log, untouchable)
    except (MatchError, ConeError) as error:
        print(f"FAIL cones: {error}")
        return 1
    reused = {net: entry for net, entry in reused.items() if entry[0] not in affected}
    for name in covered:
        del roots[("register", name)]
    for layout_net, (source, _) in driven.items():
        roots[("driven", layout_net)] = source

    # The layout's own logic for the changed registers is swept once they read the new cones.
    # Where a gate of it, with some inputs moved to nets of the new cones, makes a changed net
    # of the synthesis, the gate is kept and its inputs moved instead of a copy being added.
    # A candidate is a gate that makes the changed net with the new registers held at one
    # value; its inputs whose layout nets equal, under the same hold, changed nets of the
    # synthesis are moved to those. Each kept gate is proved on its own: the nets it reads
    # from the layout are held out of reach of every kept gate, so each proof stands.
    try:
        claims = keep_old_logic(design, layout, functions, constants, vectors, roots, reused, new,
                                changed_registers - new - covered, cone_nets, wanted, found_in, preference, args,
                                log, untouchable | affected)
    except (MatchError, ConeError) as error:
        print(f"FAIL cones: {error}")
        return 1

    # the cones again, down to the leaves, the proved nets of the layout and the kept gates
    gates = {}
    taken = {}
    reached = dict(reused)
    reached.update(claims)
    pending = list(roots.values())
    kept = {}
    joined = {}
    while pending:
        net = pending.pop()
        found = {}
        design.cone(net, gates, reached, found)
        for each, entry in found.items():
            if each not in claims or each in kept or each in joined:
                continue
            if entry[0] == "keep":
                kept[each] = entry[1:]
                pending += [source for kind, source in entry[3].values() if kind == "synthesis"]
            else:
                joined[each] = entry[1:]
                pending.append(entry[4][0])
        taken.update(found)
    taken = {net: value for net, value in taken.items() if net not in claims}
    if not set(taken) <= set(reused):
        print(f"FAIL cones: {len(taken)} layout nets reached, {len(reused)} proved")
        return 1

    # nets of the copy: driven by a copied gate, a leaf or taken from the layout
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/sector_enable_cones.py from {args.netlist}\n")
        out.write(f"# and {args.points}; sourced by eco/sector_enable.tcl\n\n")
        net_names = {}
        layout_names = {}
        inverters = []
        joins = []
        inverted_names = {}

        def inverted_of(handle):
            if handle not in inverted_names:
                cell = f"i{len(inverters)}"
                inverters.append(handle)
                inverted_names[handle] = f"v{len(inverted_names)}"
                out.write(f"eco_cell {cell} {args.inverter}\neco_net {inverted_names[handle]}\n"
                          f"eco_connect {cell} Y {inverted_names[handle]}\neco_connect {cell} A {handle}\n")
            return inverted_names[handle]

        # a net of the layout, or its complement through a new inverter
        def layout_net_of(net, inverted):
            if (net, inverted) in layout_names:
                return layout_names[(net, inverted)]
            # the net itself first, so that its handle is written before the inverter's
            source = layout_net_of(net, False) if inverted else None
            handle = f"r{len(layout_names)}"
            if inverted:
                cell = f"i{len(inverters)}"
                inverters.append(net)
                out.write(f"eco_cell {cell} {args.inverter}\neco_net {handle}\neco_connect {cell} Y {handle}\n"
                          f"eco_connect {cell} A {source}\n")
            else:
                instance, pin = layout.driver[net]
                if instance == "port":
                    out.write(f"eco_port_net {handle} {tcl_word(pin)}\n")
                else:
                    out.write(f"eco_pin_net {handle} {tcl_word(database_name(instance.name))} {tcl_word(pin)} "
                              f"{instance.master}\n")
            layout_names[(net, inverted)] = handle
            return handle

        def net_of(net):
            if net in net_names:
                return net_names[net]
            leaf = design.leaf(net)
            if net in taken:
                handle = layout_net_of(*taken[net])
            elif net in kept:
                handle = layout_net_of(kept[net][1], False)
            elif net in joined:
                operation, output_inverted, old, (other, other_inverted) = joined[net]
                old_handle = layout_net_of(*old)
                other_handle = net_of(other)
                if other_inverted:
                    other_handle = inverted_of(other_handle)
                cell = f"j{len(joins)}"
                joins.append(net)
                handle = f"n{len(net_names)}"
                out.write(f"eco_cell {cell} {JOIN_CELLS[(operation, output_inverted)]}\neco_net {handle}\n"
                          f"eco_connect {cell} Y {handle}\neco_connect {cell} A {old_handle}\n"
                          f"eco_connect {cell} B {other_handle}\n")
            elif leaf is None:
                handle = f"n{len(net_names)}"
                out.write(f"eco_net {handle}\n")
            elif leaf[0] == "port":
                handle = f"p{len(net_names)}"
                out.write(f"eco_port_net {handle} {tcl_word(leaf[1])}\n")
            else:
                instance = design.module.instances[leaf[1]]
                owner = renamed.get(leaf[1], leaf[1])
                handle = f"l{len(net_names)}"
                out.write(f"eco_pin_net {handle} {tcl_word(database_name(owner))} {tcl_word(leaf[2])} {instance.master}\n")
            net_names[net] = handle
            return handle

        for name in sorted(added):
            instance = design.module.instances[name]
            clock_net = instance.pins["CLK"][0]
            peers = sorted(other for other in design.registers - new
                           if design.module.instances[other].pins["CLK"][0] == clock_net)
            if not peers:
                print(f"FAIL cones: no register shares the clock of {name}")
                return 1
            out.write(f"eco_register {tcl_word(database_name(name))} {instance.master} "
                      f"{{{' '.join(database_name(peer) for peer in peers[:400])}}}\n")
        for old, name in sorted((old, name) for name, old in renamed.items()):
            out.write(f"eco_rename {tcl_word(database_name(old))} {tcl_word(database_name(name))}\n")
        for index, (name, instance) in enumerate(sorted(gates.items())):
            out.write(f"eco_cell g{index} {instance.master}\n")
            for pin, nets in instance.pins.items():
                if len(nets) != 1:
                    print(f"FAIL cones: {name}/{pin} has {len(nets)} nets")
                    return 1
                out.write(f"eco_connect g{index} {pin} {net_of(nets[0])}\n")
        for net, (gate, _, pins) in sorted(kept.items()):
            for pin, (kind, source) in sorted(pins.items()):
                if kind == "synthesis":
                    out.write(f"eco_rewire {tcl_word(database_name(gate))} {pin} {net_of(source)}\n")
        for (kind, name), net in sorted(roots.items()):
            if kind == "register":
                owner = renamed.get(name, name)
                out.write(f"eco_data {tcl_word(database_name(owner))} {net_of(net)}\n")
            elif kind == "driven":
                handle = net_of(net)
                if driven[name][1]:
                    handle = inverted_of(handle)
                for instance, pin in sorted(layout_loads[name], key=lambda load: (load[0].name, load[1])):
                    out.write(f"eco_rewire {tcl_word(database_name(instance.name))} {pin} {handle}\n")
            else:
                out.write(f"eco_output {tcl_word(name)} {net_of(net)}\n")

    with open(args.report, "w") as report:
        report.write(f"registers changed {len(changed_registers)}\n")
        for name in sorted(changed_registers):
            kind = "new" if name in added else "renamed" if name in renamed else "changed"
            report.write(f"  {kind} {name}\n")
        report.write(f"outputs changed {len(changed_outputs)}\n")
        for name in sorted(changed_outputs):
            report.write(f"  {name}\n")
        report.write(f"gates in the whole cones {whole_cones}\n")
        report.write(f"layout nets taken {len(taken)}\n")
        report.write(f"gates of the layout kept with moved inputs {len(kept)}\n")
        report.write(f"gates copied {len(gates)}\n")
        report.write(f"inverters {len(inverters)}\n")
        report.write(f"gates joining an old net with another {len(joins)}\n")
        report.write(f"layout nets driven anew {len(driven)}, registers made by the layout's logic behind them "
                     f"{len(covered)}\n")
        counts = defaultdict(int)
        for instance in gates.values():
            counts[instance.master] += 1
        for master, count in sorted(counts.items()):
            report.write(f"  {master} {count}\n")
    print(f"cones: {len(changed_registers)} registers ({len(added)} new, {len(renamed)} renamed), "
          f"{len(changed_outputs)} outputs, {len(gates)} gates of {whole_cones} copied, {len(inverters)} inverters, "
          f"{len(joins)} joining gates, "
          f"{len(taken)} layout nets taken, {len(kept)} layout gates kept, "
          f"comparison resting {resting}, "
          f"read from new registers {len(resting_points)} + {len(new_reading)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
