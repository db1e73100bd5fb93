"""Nets of one netlist that are equal to nets of another, as functions of the registers,
macro outputs and ports that both share: candidates by simulation signatures, each one
used only once a solver proves it."""

import hashlib
import os
import re
import subprocess

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")


class MatchError(Exception):
    pass


# liberty functions
def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise MatchError(f"function ends early: {text}")
        position += 1
        return tokens[position - 1]

    def starts_factor(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token) is not None)

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise MatchError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise MatchError(f"function not read: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # two operands side by side are an AND, as with * or &
    def product():
        nodes = [factor()]
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            nodes.append(factor())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", [node, product()])
        return node

    def expression():
        nodes = [exclusive()]
        while peek() in ("+", "|"):
            take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    node = expression()
    if position != len(tokens):
        raise MatchError(f"function not read to its end: {text}")
    return node


def liberty_functions(paths):
    # {cell: {output pin: function tree}}
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = parse_function(found.group(1))
    return functions


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    parts = [evaluate(each, values, mask) for each in node[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


class Side:
    """One netlist as seen by the matcher: each net either a cut point, shared by name with
    the other side, or the output of a gate with a known function."""

    def __init__(self, design, functions, constants, tag, held=None):
        self.design = design
        self.functions = functions
        self.constants = constants
        self.tag = tag
        self.held = held or {}
        self.values = {}

    def cut(self, net):
        # a shared name for a net that both sides treat as free, a constant, or None for a gate output
        if "'" in net:
            if not re.fullmatch(r"1'[bB][01]", net):
                raise MatchError(f"{self.tag}: constant {net} is not one bit")
            return ("const", int(net[-1]))
        driver = self.design.driver.get(net)
        if driver is None:
            raise MatchError(f"{self.tag}: net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            if pin in self.constants:
                return ("const", self.constants[pin])
            return ("port", pin)
        if TIE.match(instance.master):
            return ("const", 1 if instance.master.startswith("TIEHI") else 0)
        if self.design.leaf(net) is not None:
            key = ("pin", instance.name, pin)
            if key in self.held:
                return ("const", self.held[key])
            return key
        return None

    def gate(self, net):
        instance, pin = self.design.driver[net]
        function = self.functions.get(instance.master, {}).get(pin)
        if function is None:
            raise MatchError(f"{self.tag}: no function of {instance.master}/{pin}")
        inputs = {name: nets[0] for name, nets in self.design.input_pins(instance)}
        return instance, function, inputs

    def signature(self, net, vectors):
        # bitwise value of net over the vectors, each net worked out once
        if net in self.values:
            return self.values[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            key = self.cut(current)
            if key is not None:
                self.values[current] = vectors.value(key)
                pending.pop()
                continue
            instance, function, inputs = self.gate(current)
            missing = [each for each in inputs.values() if each not in self.values]
            if missing:
                pending += missing
                continue
            self.values[current] = evaluate(function, {name: self.values[each] for name, each in inputs.items()},
                                            vectors.mask)
            pending.pop()
        return self.values[net]


class Vectors:
    """Values of the cut points: blocks of random words, dense and sparse so that wide ANDs and
    ORs turn over too, grown by one bit for each counterexample."""

    # ones in a block: a half, a quarter, an eighth and a sixteenth, each way round
    DEPTHS = (1, 1, 2, 2, 3, 3, 4, 4)

    def __init__(self, seed, block=64):
        self.seed = seed
        self.block = block
        self.base = block * len(self.DEPTHS)
        self.width = self.base
        self.mask = (1 << self.width) - 1
        self.extra = []
        self.cache = {}

    def word(self, text):
        digest = hashlib.sha256(f"{self.seed}:{text}".encode()).digest()
        return int.from_bytes(digest[:self.block // 8], "little")

    def value(self, key):
        if key[0] == "const":
            return self.mask if key[1] else 0
        if key not in self.cache:
            text = "/".join(str(part) for part in key)
            value = 0
            block_mask = (1 << self.block) - 1
            for index, depth in enumerate(self.DEPTHS):
                word = block_mask
                for draw in range(depth):
                    word &= self.word(f"{text}:{index}:{draw}")
                # sparse ones for some cut points, sparse zeros for others
                if self.word(f"{text}:{index}:side") & 1:
                    word ^= block_mask
                value |= word << (index * self.block)
            self.cache[key] = value
        value = self.cache[key]
        for bits in self.extra:
            value = (value << 1) | bits.get(key, 0)
        return value

    def add(self, bits):
        self.extra.append(bits)
        self.width += 1
        self.mask = (1 << self.width) - 1


class Cnf:
    def __init__(self):
        self.clauses = []
        self.count = 0
        self.variables = {}

    def variable(self, key):
        if key not in self.variables:
            self.count += 1
            self.variables[key] = self.count
        return self.variables[key]

    def fresh(self):
        self.count += 1
        return self.count

    def tree(self, node, literals):
        kind = node[0]
        if kind == "var":
            return literals[node[1]]
        if kind == "const":
            return self.constant(node[1])
        if kind == "not":
            return -self.tree(node[1], literals)
        parts = [self.tree(each, literals) for each in node[1]]
        if kind == "xor":
            result = parts[0]
            for part in parts[1:]:
                out = self.fresh()
                self.clauses += [[-out, result, part], [-out, -result, -part], [out, -result, part], [out, result, -part]]
                result = out
            return result
        out = self.fresh()
        if kind == "and":
            self.clauses += [[-out, part] for part in parts]
            self.clauses.append([out] + [-part for part in parts])
        else:
            self.clauses += [[out, -part] for part in parts]
            self.clauses.append([-out] + parts)
        return out

    def constant(self, value):
        literal = self.variable(("const",))
        if ("const",) not in self.__dict__.setdefault("fixed", set()):
            self.fixed.add(("const",))
            self.clauses.append([-literal])
        return -literal if value else literal

    def net(self, side, net):
        # literal of a net, with the gates of its cone down to the cut points
        done = self.__dict__.setdefault("done", {})
        pending = [net]
        while pending:
            current = pending[-1]
            if (side.tag, current) in done:
                pending.pop()
                continue
            key = side.cut(current)
            if key is not None:
                if key[0] == "const":
                    done[(side.tag, current)] = self.constant(key[1])
                else:
                    done[(side.tag, current)] = self.variable(key)
                pending.pop()
                continue
            instance, function, inputs = side.gate(current)
            missing = [each for each in inputs.values() if (side.tag, each) not in done]
            if missing:
                pending += missing
                continue
            literal = self.tree(function, {name: done[(side.tag, each)] for name, each in inputs.items()})
            done[(side.tag, current)] = literal
            pending.pop()
        return done[(side.tag, net)]

    def write(self, path, extra):
        with open(path, "w") as out:
            out.write(f"p cnf {self.count} {len(self.clauses) + len(extra)}\n")
            for clause in self.clauses + extra:
                out.write(" ".join(map(str, clause)) + " 0\n")


def solve(solver, cnf_path, proof_path):
    # "unsat", or the model as {variable: bool}; anything else stops the match
    try:
        result = subprocess.run(solver + [cnf_path, proof_path], capture_output=True, text=True)
    except OSError as error:
        raise MatchError(f"the solver did not run: {error}")
    if result.returncode == 20:
        if not os.path.exists(proof_path):
            raise MatchError("the solver claimed no solution and wrote no proof")
        return "unsat"
    if result.returncode != 10:
        raise MatchError(f"the solver gave exit {result.returncode}: {(result.stdout + result.stderr).strip()[-400:]}")
    model = {}
    for line in result.stdout.splitlines():
        if line.startswith("v "):
            for word in line.split()[1:]:
                literal = int(word)
                if literal:
                    model[abs(literal)] = literal > 0
    if not model:
        raise MatchError("the solver found a solution and printed no values")
    return model


def prove(pairs, wanted, layout, vectors, solver, work, log, rounds=40):
    """Proved pairs {wanted net: (layout net, inverted)}. pairs(refused) gives the candidates
    under the current vectors, none of them refused; each pair gets a solver call of its own on
    the two cones, and each counterexample becomes one more vector."""
    os.makedirs(work, exist_ok=True)
    cnf_path = os.path.join(work, "pair.cnf")
    proof_path = os.path.join(work, "pair.proof")
    proved = set()
    refused = set()
    calls = 0
    for round_index in range(rounds):
        candidates = pairs(refused)
        open_pairs = [(net, other) for net, other in sorted(candidates.items()) if (net, other) not in proved]
        if not open_pairs:
            log(f"{len(candidates)} pairs proved equal in {calls} solver calls, {vectors.width} vectors")
            return candidates
        counterexamples = []
        for net, other in open_pairs:
            cnf = Cnf()
            left = cnf.net(wanted, net)
            right = cnf.net(layout, other[0])
            if other[1]:
                right = -right
            if os.path.exists(proof_path):
                os.remove(proof_path)
            cnf.write(cnf_path, [[left, right], [-left, -right]])
            answer = solve(solver, cnf_path, proof_path)
            calls += 1
            if answer == "unsat":
                proved.add((net, other))
            else:
                refused.add((net, other))
                counterexamples.append({key: int(answer.get(variable, False)) for key, variable in cnf.variables.items()
                                        if key[0] in ("port", "pin")})
        for bits in counterexamples:
            vectors.add(bits)
        wanted.values.clear()
        layout.values.clear()
        log(f"round {round_index}: {len(candidates)} candidates, {len(open_pairs)} open, "
            f"{len(counterexamples)} counterexamples")
    raise MatchError(f"candidates still open after {rounds} rounds")
