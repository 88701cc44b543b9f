import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n") if kind == "space" else 0
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][2]

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"{self.path}:{self.line()}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # A connection becomes a list of bit names, most significant first, with
    # each constant bit as 1'b0 or 1'b1.
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"{self.path}:{self.line()}: unknown constant {value}")
            number = int(digits[1:].replace("_", ""), base)
            width = int(width) if width else 32
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if value.isdigit():
            raise NetlistError(f"{self.path}:{self.line()}: unsized constant {value}")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.directions[name] = word
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}:{self.line()}: assign of unequal widths")
                module.assigns += list(zip(target, source))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((word, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            parser = Parser(file.read(), path)
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


def pin_directions(paths):
    found = {}
    header = re.compile(r"^\s*module\s+(\w+)")
    port = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]?\s*(?://.*)?$")
    for path in paths:
        master = None
        with open(path) as file:
            for line in file:
                match = header.match(line)
                if match:
                    master = match.group(1)
                    found[master] = {}
                    continue
                match = port.match(line)
                if master and match:
                    for name in re.split(r"[\s,]+", match.group(2).strip()):
                        if name:
                            found[master][name] = match.group(1)
    return found


# The design flattened below its top. Nets that meet through module ports or
# assigns are joined, and every leaf pin is kept with its net.
class Flat:

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.walk(self.top, "")
        self.nets = {}
        for index, (path, master, pin, net) in enumerate(self.leaves):
            self.nets.setdefault(self.find(net), []).append(index)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def walk(self, module, prefix):
        local = (lambda bit: bit if bit.startswith("1'b") else prefix + bit)
        for target, source in module.assigns:
            self.join(local(target), local(source))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, bits in pins.items():
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a port of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        self.join(f"{path}/{port}", local(bit))
                self.walk(child, path + "/")
                continue
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.leaves.append((path, master, pin, local(bits[0])))
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        self.leaves.append((path, master, f"{pin}[{width - 1 - offset}]", local(bit)))

    def pins(self, net):
        return [self.leaves[index] for index in self.nets.get(self.find(net), [])]


# Yosys writes a model of every Liberty cell, less those that have a model of
# their own.
def cell_models(liberty, models, path):
    modeled = set()
    for model in models:
        with open(model) as file:
            modeled.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.MULTILINE))
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in liberty)
    script += "".join(f" delete {name};" for name in sorted(modeled))
    return ["yosys", "-q", "-p", f"{script} write_verilog -noattr {path}"]
