import argparse
import collections
import gzip
import json
import re
import sys

import netlist
from check_common import stop

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat netlist that the power run read, fill and taps included")
parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
parser.add_argument("--liberty", action="append", default=[], help="Liberty of the standard cells")
parser.add_argument("--macro", action="append", default=[], help="Liberty or netlist of a macro or hardened block")
parser.add_argument("--report", help="report.json of the same sign-off run, to compare the totals")
parser.add_argument("--clock", default="clk", help="clock port")
parser.add_argument("--largest", type=int, default=15, help="cell groups listed by power")
arguments = parser.parse_args()

# UNITS
# A register, clock gate or macro takes the first unit whose pattern matches
# the start of its name.
LANE = r"gen_lane\[\d+\]\."
UNITS = {
    "pcf_group": [
        (r"u_write\.", "u_write"),
        (r"u_readseq\.", "u_readseq"),
        (LANE + r"u_rdreg\.", "lane u_rdreg"),
        (LANE + r"u_lane\.u_serializer\.", "lane u_serializer"),
        (LANE + r"u_lane\.u_cordic\.", "lane u_cordic"),
        (LANE + r"u_lane\.u_phasor\.", "lane u_phasor"),
        (LANE + r"u_lane\.u_iq_sum\.", "lane u_iq_sum"),
        (LANE + r"u_lane\.u_phasor_sum\.", "lane u_phasor_sum"),
        (LANE + r"u_lane\.", "lane flags"),
        (LANE + r"u_sram\.", "SRAM macros"),
        (r"u_combiner\.", "u_combiner"),
        (r"u_regs\.", "u_regs"),
    ],
    "pcf_top": [
        (r"group_rst_n\[", "partition port registers"),
        (r"u_tree\.gen_near\[", "partition port registers"),
        (r"u_regs\.gen_group\[", "partition port registers"),
        (r"u_sched\.(avail_near|group_start)\b", "partition port registers"),
        (r"u_group\d+$", "partitions"),
        (r"u_rst_sync\.", "u_rst_sync"),
        (r"u_regs\.", "u_regs"),
        (r"u_sched\.", "u_sched"),
        (r"u_tree\.", "u_tree"),
        (r"u_coh\.(stage_valid|gen_gate)", "u_coh stage control"),
        (r"u_coh\.(gen_sums|gen_bank)", "u_coh carried sums"),
        (r"u_coh\.(square_rows|resultant_square)", "u_coh squares"),
        (r"u_coh\.resultant_", "u_coh resultant root"),
        (r"u_coh\.(recip|scaled_|quotient)", "u_coh scale"),
        (r"u_coh\.deviation_", "u_coh variance root"),
        (r"u_coh\.(gain|channels_zero|weight19)", "u_coh gain"),
        (r"u_coh\.", "u_coh weighting"),
        (r"u_linebuf\.", "u_linebuf"),
        (r"u_outq\.", "u_outq"),
    ],
}

# KINDS
# Registers and clock cells are found from the Liberty and the clock net.
# The other cells are named by the flow step that added them.
KINDS = ["sequential", "clock", "logic", "hold", "slew", "port/wire", "scan enable", "repair", "fill"]
BUFFER_CLASSES = [
    (r"hold\d+$", "hold"),
    (r"load_slew\d+$", "slew"),
    (r"(input|output|wire)\d+$|u_group\d+_\w+_buffer\d+$", "port/wire"),
    (r"scan_enable_\d+_\d+$", "scan enable"),
    (r"(rebuffer|split|clone)\d*$", "repair"),
]
CLOCK_CLASSES = [
    (r"gclkbuf_", "gate buffer"),
    (r"clkbuf_leaf_|clock_leaf_", "leaf"),
    (r"clock_delay_|delaybuf_", "delay chain"),
    (r"macro_clkbuf_", "macro clock"),
    (r"clock_pin_|clock_leg_", "partition clock"),
    (r"clkload", "clock load"),
    (r"", "trunk"),
]


def classify(name, classes, default):
    for pattern, label in classes:
        if re.match(pattern, name):
            return label
    return default


# LIBRARIES
LIBERTY = re.compile(r'\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)'
                     r'|\b(direction|clock_gating_integrated_cell|clock)\s*:\s*"?(\w+)')


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    cell = pin = None
    for match in LIBERTY.finditer(text):
        group, name, attribute, value = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "kind": "macro" if macro else "logic"})
            pin = None
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = name

        # An ff, latch or state table makes a register, unless the cell is a clock gate.
        elif group and cell["kind"] == "logic":
            cell["kind"] = "register"
        elif attribute == "clock_gating_integrated_cell":
            cell["kind"] = "gate"
        elif attribute == "direction" and pin:
            cell["pins"][pin] = value
        elif attribute == "clock" and value == "true" and pin:
            cell["clocks"].add(pin)


cells = {}
try:
    for path in arguments.liberty:
        read_liberty(path, cells, False)
    for path in arguments.macro:
        if path.endswith((".v", ".v.gz")):
            for master, pins in netlist.pin_directions([path]).items():
                cells[master] = {"pins": pins, "clocks": {arguments.clock}, "kind": "macro"}
        else:
            read_liberty(path, cells, True)
except OSError as error:
    stop(str(error))

# NETLIST
try:
    modules = netlist.read([arguments.netlist])
except (OSError, netlist.NetlistError) as error:
    stop(str(error))
tops = set(modules) - {master for module in modules.values() for master, name, pins in module.instances}
if len(tops) != 1:
    stop(f"{arguments.netlist}: expected one top module, found {', '.join(sorted(tops)) or 'none'}")
top = tops.pop()
if top not in UNITS:
    stop(f"no units are defined for {top}")
design = netlist.Flat(modules, top)
masters = {name: master for master, name, pins in design.top.instances}

ports = {}
for port, way in design.top.directions.items():
    for bit in design.top.bits(port):
        ports[design.find(bit)] = way


def direction(master, pin):
    pins = cells[master]["pins"]
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
drivers = {}
loads = collections.defaultdict(list)
unknown = set()
for name, master, pin, net in design.leaves:
    if master not in cells:
        unknown.add(master)
        continue
    net = design.find(net)
    if net.startswith("1'b"):
        continue
    way = direction(master, pin)
    if way == "output":
        outputs[name].append(net)
        drivers[net] = name
    elif way == "input":
        inputs[name].append((pin, net))
        loads[net].append((name, pin))
    else:
        stop(f"{name}: pin {pin} of {master} has no known direction")
if unknown:
    stop(f"no Liberty or netlist for {', '.join(sorted(unknown)[:5])}")

# POWER TABLE
power = {}
try:
    with open(arguments.power) as file:
        rows = file.read().splitlines()
except OSError as error:
    stop(str(error))
if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    stop(f"{arguments.power}:1: not the header of a power table")
for number, row in enumerate(rows[1:], 2):
    fields = row.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError(f"{len(fields)} fields")
        name, master = fields[:2]
        watts = [float(field) for field in fields[2:]]
    except ValueError as error:
        stop(f"{arguments.power}:{number}: cannot read '{row[:60]}' ({error})")
    if name in power:
        stop(f"{arguments.power}:{number}: {name} is listed twice")
    if masters.get(name, master) != master:
        stop(f"{arguments.power}:{number}: {name} is a {master} here and a {masters[name]} in the netlist")
    power[name] = watts[3]
for missing, where in ((set(power) - set(masters), arguments.netlist), (set(masters) - set(power), arguments.power)):
    if missing:
        stop(f"{where} lacks {len(missing)} of the instances, such as {', '.join(sorted(missing)[:3])}")

# CLOCK NETWORK
# Every cell that the clock reaches through buffers, inverters and clock
# gates, as the timer propagates it. Registers and macros end the walk.
clock_net = design.find(arguments.clock)
if clock_net not in ports:
    stop(f"no clock port {arguments.clock} in {top}")
clocked = set()
waiting = [clock_net]
while waiting:
    net = waiting.pop()
    for name, pin in loads[net]:
        kind = cells[masters[name]]["kind"]
        if name in clocked or kind in ("register", "macro"):
            continue
        if kind == "gate" and pin not in cells[masters[name]]["clocks"]:
            continue
        clocked.add(name)
        waiting += outputs[name]


def kind_of(name):
    if masters[name] not in cells:
        return "fill"
    kind = cells[masters[name]]["kind"]
    if kind == "macro":
        return "macro"
    if name in clocked:
        return "clock"
    if kind in ("register", "gate"):
        return "sequential"
    return classify(name, BUFFER_CLASSES, "logic")


kinds = {name: kind_of(name) for name in masters}
for name, kind in kinds.items():
    if kind == "sequential" and cells[masters[name]]["kind"] == "gate":
        stop(f"clock gate {name} is not on the clock network")


def unit_of(name):
    return classify(name, UNITS[top], None)


# REGISTER UNITS
endpoints = {}
for name, kind in kinds.items():
    if kind == "sequential" or name in clocked and cells[masters[name]]["kind"] == "gate":
        endpoints[name] = unit_of(name)

# Synthesis leaves a few registers without a name. Each takes the unit of the
# clock gate above it.
for name, unit in endpoints.items():
    net = next((net for pin, net in inputs[name] if pin in cells[masters[name]]["clocks"]), None)
    while unit is None and net in drivers and drivers[net] in clocked:
        driver = drivers[net]
        if cells[masters[driver]]["kind"] == "gate":
            unit = unit_of(driver)
        net = inputs[driver][0][1] if inputs[driver] else None
    endpoints[name] = unit


# CLOCK UNITS
# A clock cell is shared out over the registers and macros below it, and a
# gate counts for its own unit. A cell with nothing below it (a clock load)
# takes the share of its driver.
below = {}


def clock_sinks(name):
    if name not in below:
        sinks = collections.Counter()
        for net in outputs[name]:
            for load, pin in loads[net]:
                if kinds[load] == "clock":
                    sinks.update(clock_sinks(load))
                elif pin in cells[masters[load]]["clocks"]:
                    sinks[endpoints.get(load, unit_of(load))] += 1
        below[name] = sinks
    return below[name]


sys.setrecursionlimit(100000)
shares = {}
for name in clocked:
    if cells[masters[name]]["kind"] == "gate" and unit_of(name):
        shares[name] = {unit_of(name): 1.0}
        continue
    sinks = clock_sinks(name)
    if not sinks:
        driver = drivers.get(inputs[name][0][1]) if inputs[name] else None
        sinks = clock_sinks(driver) if driver else sinks
    total = sum(sinks.values())
    shares[name] = {unit: count / total for unit, count in sinks.items()} if total else {None: 1.0}

# DATA UNITS
# A combinational cell is shared out over the registers and clock gates that
# it reaches forward through combinational cells, by their number in each
# unit. A cell that reaches only macro inputs and output ports takes the
# registers that drive it instead, and failing those, the macros on its paths.
# A loop through combinational cells, if any, is cut where the walk meets it.
def cone(name, forward, memo):
    if name in memo:
        return memo[name]
    reached = {name: (set(), set())}
    stack = [(name, neighbours(name, forward))]
    while stack:
        current, pending = stack[-1]
        registers, macros = reached[current]
        other = next(pending, None)
        if other is None:
            stack.pop()
            memo[current] = (frozenset(registers), frozenset(macros))
            if stack:
                reached[stack[-1][0]][0].update(registers)
                reached[stack[-1][0]][1].update(macros)
        elif other in endpoints:
            registers.add(other)
        elif kinds.get(other) == "macro":
            macros.add(other)
        elif other in memo:
            registers.update(memo[other][0])
            macros.update(memo[other][1])
        elif kinds.get(other) not in ("clock", "fill") and other not in reached:
            reached[other] = (set(), set())
            stack.append((other, neighbours(other, forward)))
    return memo[name]


def neighbours(name, forward):
    if forward:
        for net in outputs[name]:
            for load, pin in loads[net]:
                if pin not in cells[masters[load]]["clocks"]:
                    yield load
    else:
        for pin, net in inputs[name]:
            if net in drivers:
                yield drivers[net]


ahead = {}
behind = {}
rules = collections.Counter()
for name, kind in kinds.items():
    if name in shares or kind in ("macro", "sequential"):
        continue
    if kind == "fill" or not inputs[name] and not outputs[name]:
        shares[name] = {"fill and taps": 1.0}
        rules["fill and taps"] += 1
        continue
    registers, macros = cone(name, True, ahead)
    rule = "forward to registers"
    if not registers:
        registers, sources = cone(name, False, behind)
        rule = "back to registers"
        if not registers:
            macros = macros or sources
            rule = "to macros"
    counts = collections.Counter(endpoints[register] for register in registers)
    if not counts:
        counts = collections.Counter(unit_of(macro) for macro in macros)
    if not counts:
        counts = collections.Counter({"ports only": 1})
        rule = "ports only"
    rules[rule] += 1
    total = sum(counts.values())
    shares[name] = {unit: count / total for unit, count in counts.items()}
for name, kind in kinds.items():
    if kind == "sequential":
        shares[name] = {endpoints[name]: 1.0}

# TABLES
logic = {name: kind for name, kind in kinds.items() if kind != "macro"}
table = collections.defaultdict(float)
for name, kind in logic.items():
    for unit, share in shares[name].items():
        table[unit or "unnamed", kind] += power[name] * share
logic_mw = 1e3 * sum(power[name] for name in logic)
order = [unit for pattern, unit in UNITS[top]]
units = sorted({unit for (unit, kind), watts in table.items() if watts}, key=lambda unit: (order.index(unit) if unit in order else len(order), unit))
columns = [kind for kind in KINDS if any(table[unit, kind] for unit in units)]


def row(label, values, share):
    return f"{label:<28}" + "".join(f"{value:>12.3f}" for value in values) + f"{share:>8.1f}%"


print(f"{top}: logic power of {len(logic)} cells from {arguments.power}, in mW")
print(f"{'unit':<28}" + "".join(f"{kind:>12}" for kind in columns) + f"{'total':>12}{'share':>9}")
for unit in units:
    values = [1e3 * table[unit, kind] for kind in columns]
    print(row(unit, values + [sum(values)], 100 * sum(values) / logic_mw))
totals = [1e3 * sum(table[unit, kind] for unit in units) for kind in columns]
print(row("total", totals + [sum(totals)], 100.0))
print("cells outside registers and clock: " + ", ".join(f"{count} {rule}" for rule, count in rules.most_common()))
print("a cell reaching several units is shared out by the number of registers it reaches in each")

# AGAINST SIGN-OFF
# Sign-off counts every cell that is neither a register nor on the clock
# network as combinational, so the flow's buffers join the logic there.
groups = collections.defaultdict(float)
for name, kind in logic.items():
    groups[kind if kind in ("sequential", "clock") else "combinational"] += 1e3 * power[name]
print()
print(f"{'kind':<28}{'cells':>11}{'mW':>11}{'sign-off':>11}{'difference':>11}")
figures = {}
if arguments.report:
    try:
        with open(arguments.report) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"{arguments.report}: {error}")
for group in ("sequential", "clock", "combinational"):
    count = sum(1 for kind in logic.values() if (kind if kind in ("sequential", "clock") else "combinational") == group)
    line = f"{group:<28}{count:>11}{groups[group]:>11.3f}"
    if f"{group}_power_mw" in figures:
        reference = figures[f"{group}_power_mw"]
        line += f"{reference:>11.3f}{groups[group] - reference:>11.3f}"
    print(line)
line = f"{'all but macros':<28}{len(logic):>11}{logic_mw:>11.3f}"
if "power_mw" in figures and "macro_power_mw" in figures:
    reference = figures["power_mw"] - figures["macro_power_mw"]
    line += f"{reference:>11.3f}{logic_mw - reference:>11.3f}"
print(line)

# REGISTERS
flops = collections.defaultdict(list)
for name, kind in logic.items():
    if kind == "sequential":
        flops[masters[name]].append(1e6 * power[name])
print()
print(f"{'register cell':<28}{'count':>11}{'mW':>11}{'mean uW':>11}")
for master, values in sorted(flops.items(), key=lambda item: -sum(item[1])):
    print(f"{master:<28}{len(values):>11}{sum(values) / 1e3:>11.3f}{sum(values) / len(values):>11.3f}")
every = [value for values in flops.values() for value in values]
print(f"{'all':<28}{len(every):>11}{sum(every) / 1e3:>11.3f}{sum(every) / len(every):>11.3f}")

# CLOCK NETWORK BY CLASS
network = collections.defaultdict(list)
for name in sorted(clocked):
    label = "clock gate" if cells[masters[name]]["kind"] == "gate" else classify(name, CLOCK_CLASSES, "trunk")
    network[label].append(name)
print()
print(f"{'clock class':<28}{'count':>11}{'mW':>11}  cells")
for label, names in sorted(network.items(), key=lambda item: -sum(power[name] for name in item[1])):
    types = collections.Counter(masters[name].replace("_ASAP7_75t", "") for name in names)
    listed = ", ".join(f"{count} {master}" for master, count in sorted(types.items(), key=lambda item: (-item[1], item[0])))
    print(f"{label:<28}{len(names):>11}{1e3 * sum(power[name] for name in names):>11.3f}  {listed}")

# LARGEST GROUPS
# By kind, with the clock network by class, and by cell type.
items = collections.defaultdict(list)
for name, kind in logic.items():
    if kind == "clock":
        kind = "clock gate" if cells[masters[name]]["kind"] == "gate" else "clock " + classify(name, CLOCK_CLASSES, "trunk")
    items[kind, masters[name]].append(power[name])
print()
print(f"{'kind':<28}{'cell':<28}{'count':>8}{'mW':>11}{'share':>9}")
for (kind, master), values in sorted(items.items(), key=lambda item: -sum(item[1]))[:arguments.largest]:
    print(f"{kind:<28}{master:<28}{len(values):>8}{1e3 * sum(values):>11.3f}{100e3 * sum(values) / logic_mw:>8.1f}%")

# FLOW BUFFERS BY WHAT THEY FEED
# The pins that each hold or slew buffer drives, past any further buffers
# of its class.
print()
print(f"{'buffer class':<28}{'load pin':<28}{'pins':>8}")
for label in ("hold", "slew"):
    ends = collections.Counter()
    for name, kind in logic.items():
        if kind != label:
            continue
        for net in outputs[name]:
            for load, pin in loads[net]:
                if kinds[load] == label:
                    continue
                what = cells[masters[load]]["kind"]
                ends[f"{what} {pin}" if what in ("register", "gate", "macro") else kinds[load]] += 1
            if net in ports:
                ends["output port"] += 1
    for end, count in ends.most_common(6):
        print(f"{label:<28}{end:<28}{count:>8}")
