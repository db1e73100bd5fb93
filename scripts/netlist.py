import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
LEF_WORD = re.compile(r"\S+")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}

    def port_bits(self):
        bits = []
        for name in self.port_order:
            direction, width = self.ports[name]
            if width is None:
                bits.append((name, direction))
            else:
                msb, lsb = width
                step = 1 if msb >= lsb else -1
                bits += [(f"{name}[{index}]", direction) for index in range(lsb, msb + step, step)]
        return bits


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range_of(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def net_list(self):
        # one connection: a name, a bit, a part select, a constant or a concatenation,
        # as a list of single bits
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.net_list()
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = self.take()
        if "'" in name:
            return [name]
        if self.peek() != "[":
            return [name]
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            step = 1 if second >= first else -1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                width = self.range_of() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    module.ports[name] = (token, width)
                    module.port_order.append(name)
                    if self.take() == ";":
                        break
            elif token in ("wire", "supply0", "supply1"):
                while self.take() != ";":
                    pass
            elif token == "assign":
                raise NetlistError("assign statements are not read")
            else:
                instance = Instance(token, self.take())
                if instance.name in module.instances:
                    raise NetlistError(f"instance {instance.name} is declared twice")
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.net_list()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance


def read_netlist(path, top):
    with open(path) as stream:
        parser = Parser(stream.read())
    modules = {}
    while parser.position < len(parser.tokens):
        module = parser.module()
        modules[module.name] = module
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]


def walk(start, step, key=None):
    # every item reached from start, each once and the last found first; step(item) gives
    # the items next to it, and key, where given, what makes two items the same
    pending = [start]
    seen = set()
    while pending:
        item = pending.pop()
        name = item if key is None else key(item)
        if name in seen:
            continue
        seen.add(name)
        pending += step(item)


def lef_pin_directions(paths):
    # {master: {pin: direction}} from the MACRO and PIN blocks of LEF files
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = LEF_WORD.findall(line)
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions
