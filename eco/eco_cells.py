import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
FULL = (1 << WIDTH) - 1
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


# LIBERTY
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def liberty_expression(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "FULL", text)
    return compile(text.strip(), function, "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk))
            pins = {}
            for match in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', chunk):
                rest = chunk[match.end():]
                following = re.search(r"\n\s*(pin|bus)\s*\(", rest)
                body = rest[:following.start()] if following else rest
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', body)
                pins[match.group(2)] = (direction.group(1) if direction else "input",
                                        function.group(1) if function else None)
            cells[VT_SUFFIX.sub("", name)] = {"sequential": sequential, "pins": pins}
    for cell in cells.values():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function and not cell["sequential"]:
                cell.setdefault("functions", {})[pin] = liberty_expression(function)
    return cells


# NETLISTS
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def odb_name(name):
    """The database keeps escaped identifiers with their brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    odb = {}
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if head:
            if head.group(1) in ("input", "output"):
                name = plain(head.group(5))
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    ports[name] = head.group(1)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, pins_text = match.groups()
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins_text):
            value = value.strip()
            if value.startswith("{"):
                nets = re.findall(identifier, value[1:-1])
                bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
            else:
                bits = [(pin, value)] if value else []
            for bit, net in bits:
                net = re.sub(r"\s+\[", "[", net)
                connections[bit] = plain(net)
                odb[plain(net)] = odb_name(net)
        instances[plain(name)] = (master, connections)
        odb[plain(name)] = odb_name(name)
    return ports, instances, odb


class Design:
    def __init__(self, path, library):
        self.ports, self.instances, self.odb = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append((None, port))

    def cell(self, master):
        return self.library.get(VT_SUFFIX.sub("", master))

    def direction(self, master, pin):
        cell = self.cell(master)
        if cell is None:
            return "input"
        base = re.sub(r"\[\d+\]$", "", pin)
        return cell["pins"].get(base, ("input", None))[0]

    def is_sequential(self, name):
        cell = self.cell(self.instances[name][0])
        return cell is None or cell["sequential"] or "functions" not in cell


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


# SIMULATION
def simulate(design, leaf_values):
    """Random words for every net, with sequential outputs and inputs as free leaves."""
    values = {}
    for port, direction in design.ports.items():
        if direction == "input":
            values[port] = leaf_values(("port", port))
    pending = {}
    users = defaultdict(list)
    for name, (master, connections) in design.instances.items():
        cell = design.cell(master)
        if design.is_sequential(name):
            for pin, net in connections.items():
                if design.direction(master, pin) == "output":
                    base = VT_SUFFIX.sub("", master)
                    if base.startswith("TIEHI"):
                        values[net] = FULL
                    elif base.startswith("TIELO"):
                        values[net] = 0
                    else:
                        values[net] = leaf_values(("reg", register_key(name), pin))
            continue
        inputs = [net for pin, net in connections.items() if design.direction(master, pin) != "output"]
        pending[name] = len(inputs)
        for net in inputs:
            users[net].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    known = set(values)
    for net in known:
        for name in users[net]:
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, connections = design.instances[name]
        cell = design.cell(master)
        inputs = {pin: values.get(net, 0) for pin, net in connections.items()
                  if design.direction(master, pin) != "output"}
        for pin, code in cell["functions"].items():
            net = connections.get(pin)
            if net is None:
                continue
            values[net] = eval(code, {"FULL": FULL}, {"v": inputs}) & FULL
            for user in users[net]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    unresolved = [name for name, count in pending.items() if count > 0]
    if unresolved:
        sys.exit(f"combinational loop or undriven input at {unresolved[:5]}")
    return values


# PLACEMENT OF THE FROZEN DESIGN
def read_locations(path):
    locations = {}
    section = None
    pin = None
    with open(path) as file:
        for line in file:
            if line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = match.group(1)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and pin:
                    locations["port:" + pin] = (int(placed.group(1)), int(placed.group(2)))
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    frozen = Design(args.frozen, library)
    synth = Design(args.synth, library)

    # SIGNATURES
    generator = random.Random(1)
    leaves = {}

    def leaf_values(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(WIDTH)
        return leaves[key]

    frozen_values = simulate(frozen, leaf_values)
    synth_values = simulate(synth, leaf_values)
    clock_words = {leaves[key] for key in leaves
                   if key[0] == "port" and key[1] == "clk" or key[0] == "reg" and key[2] == "GCLK"}
    by_value = defaultdict(list)
    for net, value in frozen_values.items():
        if value not in clock_words:
            by_value[value].append(net)

    # REGISTERS
    frozen_registers = {}
    for name, (master, connections) in frozen.instances.items():
        if frozen.is_sequential(name) and any(frozen.direction(master, pin) == "output" for pin in connections):
            frozen_registers.setdefault(register_key(name), name)
    targets = []
    added = []
    for name, (master, connections) in synth.instances.items():
        if not synth.is_sequential(name):
            continue
        base = VT_SUFFIX.sub("", master)
        if base.startswith(("TIEHI", "TIELO")):
            continue
        data_pins = [pin for pin in connections if synth.direction(master, pin) != "output"
                     and pin not in ("CLK",)]
        match = frozen_registers.get(register_key(name))
        if match is None:
            added.append(name)
            targets.extend((name, pin) for pin in data_pins)
            continue
        for pin in data_pins:
            frozen_net = frozen.instances[match][1].get(pin)
            if frozen_net is None or frozen_values.get(frozen_net) != synth_values.get(connections[pin]):
                targets.append((name, pin))
    for port, direction in synth.ports.items():
        if direction == "output" and not port.startswith("scan_out") \
                and frozen_values.get(port) != synth_values.get(port):
            sys.exit(f"output {port} differs and is not a register input")
    synth_keys = {register_key(name) for name in synth.instances}
    missing = [key for key in frozen_registers if key not in synth_keys]
    if missing:
        sys.exit(f"frozen registers without a match: {missing[:5]}")

    # LOCATIONS
    locations = read_locations(args.def_file)

    def frozen_location(name):
        return locations.get(name.replace("\\", ""))

    def scope(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    anchors = {}
    scope_members = defaultdict(list)
    for name in frozen.instances:
        if frozen.is_sequential(name) and frozen_location(name):
            scope_members[scope(register_key(name))].append(frozen_location(name))
    for name in added:
        # A new register starts at the centroid of the frozen registers of its own module.
        module = scope(register_key(name))
        while module and module not in scope_members:
            module = scope(module)
        points = scope_members.get(module) or [(0, 0)]
        anchors[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    def target_location(name):
        if name in anchors:
            return anchors[name]
        return frozen_location(frozen_registers[register_key(name)])

    # CONES
    # Each target input is traced back through the new netlist until a net whose
    # signature equals a frozen net, which is then reused. A gate that serves
    # several lanes is cloned for each, so that every lane reads its own pins.
    def group(name):
        return name.split(".", 1)[0]

    added_set = set(added)
    new_cells = {}
    cell_targets = defaultdict(list)
    net_map = {}

    def trace(net, target):
        key = (net, group(target))
        if key in net_map:
            if net_map[key][0] == "new":
                mark(key, target)
            return
        value = synth_values[net]
        if value in by_value:
            net_map[key] = ("frozen", value)
            return
        if (~value & FULL) in by_value:
            net_map[key] = ("inverted", ~value & FULL)
            return
        name, _ = synth.driver[net]
        if name in added_set:
            net_map[key] = ("new", (name, group(name)))
            return
        if synth.is_sequential(name):
            sys.exit(f"{net} comes from {name}, which has no frozen counterpart")
        cell = (name, group(target))
        net_map[key] = ("new", cell)
        new_cells[cell] = synth.instances[name]
        mark(key, target)
        master, connections = synth.instances[name]
        for pin, input_net in connections.items():
            if synth.direction(master, pin) != "output":
                trace(input_net, target)

    def mark(key, target):
        stack = [key]
        while stack:
            current = stack.pop()
            if net_map.get(current, ("",))[0] != "new":
                continue
            cell = net_map[current][1]
            if cell[0] in added_set or target in cell_targets[cell]:
                continue
            cell_targets[cell].append(target)
            master, connections = synth.instances[cell[0]]
            stack.extend((n, cell[1]) for p, n in connections.items() if synth.direction(master, p) != "output")

    for name, pin in targets:
        trace(synth.instances[name][1][pin], name)

    cell_location = {}
    for cell in new_cells:
        points = [target_location(target) for target in cell_targets[cell]]
        cell_location[cell] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for name in added:
        cell_location[(name, group(name))] = anchors[name]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def net_location(net):
        if net in frozen.driver:
            return frozen_location(frozen.driver[net][0])
        return locations.get("port:" + net)

    def nearest(value, point):
        best = None
        for net in by_value[value]:
            where = net_location(net)
            score = distance(where, point) if where else math.inf
            if best is None or score < best[0]:
                best = (score, net)
        return best[1]

    # NETLIST CHANGES
    lines = []
    inverters = {}
    reused = set()
    counter = 0

    def new_name(kind):
        nonlocal counter
        counter += 1
        return f"{args.prefix}{kind}_{counter}"

    def frozen_net_for(key, point):
        kind, payload = net_map[key]
        if kind == "new":
            return synth_net_name[(key[0], payload[1])]
        source = nearest(payload, point)
        reused.add(source)
        if kind == "frozen":
            return frozen.odb.get(source, source)
        if source not in inverters:
            cell = new_name("inv")
            output = new_name("net")
            lines.append(["net", output])
            lines.append(["cell", cell, "INVx1_ASAP7_75t_L", *point])
            lines.append(["connect", cell, "A", frozen.odb.get(source, source)])
            lines.append(["connect", cell, "Y", output])
            inverters[source] = output
        return inverters[source]

    cells = list(new_cells) + [(name, group(name)) for name in added]
    synth_net_name = {}
    cell_names = {}
    for cell in cells:
        cell_names[cell] = synth.odb[cell[0]] if cell[0] in added_set else new_name("cell")
        master, connections = synth.instances[cell[0]]
        for pin, net in connections.items():
            if synth.direction(master, pin) == "output" and (net, cell[1]) not in synth_net_name:
                synth_net_name[(net, cell[1])] = new_name("net")
                lines.append(["net", synth_net_name[(net, cell[1])]])
    for cell in cells:
        master, connections = synth.instances[cell[0]]
        point = cell_location[cell]
        lines.append(["cell", cell_names[cell], master, *point])
        for pin, net in connections.items():
            if synth.direction(master, pin) == "output":
                lines.append(["connect", cell_names[cell], pin, synth_net_name[(net, cell[1])]])
            elif cell[0] in added_set and pin == "CLK":
                if (net, cell[1]) in synth_net_name:
                    lines.append(["connect", cell_names[cell], pin, synth_net_name[(net, cell[1])]])
            else:
                lines.append(["connect", cell_names[cell], pin, frozen_net_for((net, cell[1]), point)])

    # Changed inputs of frozen registers move to their new cones.
    rewired = []
    for name, pin in targets:
        if name in added:
            continue
        register = frozen_registers[register_key(name)]
        net = synth.instances[name][1][pin]
        point = frozen_location(register)
        new_net = frozen_net_for((net, group(name)), point)
        lines.append(["rewire", frozen.odb[register], pin, new_net])
        rewired.append((register, pin))

    # DEAD FROZEN CELLS
    # A net that the new cells read stays driven, even where the frozen cells
    # no longer read it.
    released = set(rewired)
    dead = set()
    candidates = [frozen.instances[register][1][pin] for register, pin in rewired]
    while candidates:
        net = candidates.pop()
        if net in frozen.ports or net not in frozen.driver or net in reused:
            continue
        if any(load[0] not in dead and load not in released for load in frozen.loads[net]):
            continue
        driver = frozen.driver[net][0]
        if driver in dead or frozen.is_sequential(driver):
            continue
        master, connections = frozen.instances[driver]
        outputs = [n for p, n in connections.items() if frozen.direction(master, p) == "output"]
        if any(any(l[0] not in dead and l not in released for l in frozen.loads[o]) for o in outputs if o != net):
            continue
        dead.add(driver)
        candidates.extend(n for p, n in connections.items() if frozen.direction(master, p) != "output")
    for name in sorted(dead):
        lines.append(["remove", frozen.odb[name]])

    with open(args.out, "w") as file:
        for line in lines:
            file.write(" ".join("{" + str(item) + "}" for item in line) + "\n")
    print(f"eco cells: {len(added)} registers, {len(new_cells)} gates, {len(inverters)} inverters, "
          f"{len(rewired)} frozen inputs rewired, {len(dead)} frozen cells removed")


if __name__ == "__main__":
    main()
