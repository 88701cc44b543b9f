import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common  # noqa: E402
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, top level last")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", action="append", required=True, help="standard-cell Liberty, for the cell models")
parser.add_argument("--model", action="append", default=[], help="Verilog model of a cell that Liberty leaves out")
parser.add_argument("--record", action="append", default=[],
                    help="chain order written by the stitch, as FILE[:INSTANCE[:FIRST_BIT]]")
parser.add_argument("--work", required=True, help="folder for the testbench and logs")
parser.add_argument("--period", type=float, default=10.0, help="shift clock period, ns")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def stop(message):
    check_common.stop(message, "scan shift simulation failed")


def run(command, log):
    check_common.run(command, log, arguments.timeout, "scan shift simulation failed")


def verilog_path(path):
    parts = []
    for part in path.split("/"):
        parts.append(part if netlist.SIMPLE.fullmatch(part) else f"\\{part} ")
    return "dut." + ".".join(parts)


# CELL MODELS
# Liberty gives every combinational and sequential cell a model. The clock
# gate and the SRAM come with models of their own.
cells = os.path.join(arguments.work, "cells.v")
run(netlist.cell_models(arguments.liberty, arguments.model, cells), os.path.join(arguments.work, "cells.log"))
directions = netlist.pin_directions([cells] + arguments.model)

# NETLIST
for path in arguments.netlist:
    if not os.path.isfile(path):
        stop(f"{path}: no such netlist")
try:
    modules = netlist.read(arguments.netlist)
    design = netlist.Flat(modules, arguments.top)
except (netlist.NetlistError, OSError) as error:
    stop(str(error))
missing = sorted({master for _, master, _, _ in design.leaves if master not in directions})
if missing:
    stop(f"no model for {', '.join(missing[:6])}")
top = design.top
print(f"{top.name}: {len(design.leaves)} leaf pins from {', '.join(arguments.netlist)}")

# CHAIN TRACE
# A chain is followed from its scan_in bit through buffers and inverters to
# the next scan input, until it reaches the scan_out bit of the same index.
passing = re.compile(r"^(BUF|HB|INV|CKINV)")
scan_flops = {path for path, master, pin, _ in design.leaves if pin == "SI" and "QN" in directions[master]}
pin_nets = {(path, pin): net for path, _, pin, net in design.leaves}


def drivers(net):
    found = [f"{path}.{pin}" for path, master, pin, _ in design.pins(net) if directions[master].get(pin) == "output"]
    root = design.find(net)
    found += [f"input {port}" for port in top_inputs if design.find(port) == root]
    if root.startswith("1'b"):
        found.append(f"constant {root}")
    return found


def next_stages(net, inverted, problems):
    sources = drivers(net)
    if len(sources) != 1:
        problems.append(f"{len(sources)} drivers ({', '.join(sources[:3])})")
    reached = []
    if design.find(net) in scan_out_nets:
        reached.append((scan_out_nets[design.find(net)], inverted))
    for path, master, pin, _ in design.pins(net):
        if directions[master].get(pin) != "input":
            continue
        if pin == "SI" and path in scan_flops:
            reached.append((path, inverted))
        elif passing.match(master) and len(directions[master]) == 2:
            output = [name for name, direction in directions[master].items() if direction == "output"][0]
            if (path, output) in pin_nets:
                reached += next_stages(pin_nets[(path, output)], inverted ^ master.startswith(("INV", "CKINV")),
                                       problems)
    return reached


top_inputs = [bit for name in top.ports if top.directions.get(name) == "input" for bit in top.bits(name)]
if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
    stop(f"{top.name} has no scan_in and scan_out buses")
chain_bits = [int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in top.bits("scan_in")][::-1]
scan_out_nets = {design.find(f"scan_out[{bit}]"): f"scan_out[{bit}]" for bit in chain_bits}

chains = {}
seen = {}
for bit in chain_bits:
    order = []
    flips = []
    net = f"scan_in[{bit}]"
    inverted = False
    while True:
        problems = []
        reached = next_stages(net, False, problems)
        if problems:
            fail(f"chain {bit}: a net after stage {len(order)} has {problems[0]}")
            break
        if len(reached) != 1:
            fail(f"chain {bit}: stage {len(order)} reaches {len(reached)} scan inputs or outputs "
                 f"({', '.join(name for name, _ in reached[:3]) or 'none'})")
            break
        name, inverted = reached[0]
        flips.append(inverted)
        if name == f"scan_out[{bit}]" and not order:
            fail(f"chain {bit} holds no flop")
            break
        if name == f"scan_out[{bit}]":
            break
        if name.startswith("scan_out["):
            fail(f"chain {bit} ends at {name}")
            break
        if name in seen:
            fail(f"chain {bit}: {name} is already on chain {seen[name]}")
            break
        seen[name] = bit
        order.append(name)
        net = pin_nets[(name, "QN")]
    chains[bit] = (order, flips)

unchained = sorted(scan_flops - set(seen))
if unchained:
    fail(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
lengths = [len(order) for order, _ in chains.values()]
print(f"traced {len(chains)} chains of {min(lengths)} to {max(lengths)} scan flops, {len(seen)} in all")

# CHAIN RECORD
# The order that the stitch wrote must be the order in the netlist.
recorded = {}
for entry in arguments.record:
    path, instance, first = (entry.split(":") + ["", "0"])[:3]
    if not os.path.isfile(path):
        stop(f"{path}: no such chain record")
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows or set(rows[0]) != {"chain", "position", "instance"}:
        stop(f"{path}: no chain,position,instance table")
    for row in rows:
        bit = int(row["chain"]) + int(first)
        name = row["instance"].replace("\\", "")
        recorded.setdefault(bit, []).append((int(row["position"]), f"{instance}/{name}" if instance else name))
if arguments.record:
    for bit in chain_bits:
        order = [name for _, name in sorted(recorded.get(bit, []))]
        traced = chains[bit][0]
        if not order:
            fail(f"chain {bit} has no record")
        elif order != traced:
            differ = next((index for index, pair in enumerate(zip(order, traced)) if pair[0] != pair[1]),
                          min(len(order), len(traced)))
            fail(f"chain {bit}: netlist has {len(traced)} flops, record {len(order)}, first difference at position {differ}")
    extra = sorted(set(recorded) - set(chain_bits))
    if extra:
        fail(f"records for chains {extra} that the netlist does not have")
else:
    print("note: no chain record given, so the order is taken from the netlist alone")

# TESTBENCH
# Each stage takes its scan input inverted (SDFH has only QN), and each
# inverter between two stages inverts once more. The model of a chain holds
# the value expected at every QN.
if failures:
    print("scan shift simulation failed before simulation")
    sys.exit(1)
width = max(chain_bits) + 1
longest = max(len(order) for order, _ in chains.values())
lines = [
    "`timescale 1ps/1ps",
    "module scan_shift_tb;",
    "  logic clk = 1'b0;",
    f"  logic [{width - 1}:0] scan_in;",
    f"  wire [{width - 1}:0] scan_out;",
    "  int errors = 0;",
    "  int cycle = 0;",
    f"  int seed = {arguments.seed};",
    f"  always #{arguments.period * 500:.0f} clk = ~clk;",
    "",
]
connections = []
for name in top.ports:
    if name in ("scan_in", "scan_out", "clk"):
        connections.append(f".{name}({name})")
    elif top.directions.get(name) == "input":
        value = "1'b1" if name in ("scan_en", "test_mode", "rst_n") else "'0"
        connections.append(f".{name}({value})")
    else:
        connections.append(f".{name}()")
lines += [f"  {top.name} dut (", ",\n".join(f"    {connection}" for connection in connections), "  );", ""]

checks = ["  task automatic check_flops;"]
for bit in chain_bits:
    order, flips = chains[bit]
    size = len(order)
    flip = "".join("0" if inverted else "1" for inverted in reversed(flips[:size]))
    shifted = f"{{model_{bit}[{size - 2}:0], scan_in[{bit}]}}" if size > 1 else f"scan_in[{bit}]"
    output = f"model_{bit}[{size - 1}] ^ 1'b{int(flips[-1])}"
    lines += [
        f"  logic [{size - 1}:0] model_{bit};",
        f"  always @(posedge clk) model_{bit} <= {shifted} ^ {size}'b{flip};",
        "  always @(negedge clk)",
        f"    if (!$isunknown(model_{bit}[{size - 1}]) && scan_out[{bit}] !== ({output})) begin",
        "      errors++;",
        f"      if (errors <= 20) $display(\"MISMATCH chain {bit} cycle %0d scan_out %b\", cycle, scan_out[{bit}]);",
        "    end",
        "",
    ]
    checks.append(f"    if ($isunknown(model_{bit})) begin errors++; $display(\"MISMATCH chain {bit} never filled\"); end")
    for position, name in enumerate(order):
        checks.append(f"    if ({verilog_path(name)}.QN !== model_{bit}[{position}]) begin errors++; if (errors <= 20) "
                      f"$display(\"MISMATCH chain {bit} position {position} {name} cycle %0d\", cycle); end")
lines += checks + ["  endtask", ""]

# Every flop is read once the longest chain is full and again at the end,
# so the pattern need not be shifted all the way out as well.
cycles = longest + 20
lines += [
    "  initial begin",
    "    void'($urandom(seed));",
    "    scan_in = '0;",
    f"    repeat ({cycles}) begin",
    "      @(negedge clk);",
    "      cycle++;",
    f"      if (cycle == {longest + 2}) check_flops();",
    f"      scan_in = {{{', '.join(['$urandom'] * ((width + 31) // 32))}}};",
    "    end",
    "    @(negedge clk);",
    "    check_flops();",
    "    $display(\"SHIFTED %0d cycles, %0d mismatches\", cycle, errors);",
    "    $finish;",
    "  end",
    "endmodule",
]
bench = os.path.join(arguments.work, "scan_shift_tb.sv")
with open(bench, "w") as file:
    file.write("\n".join(lines) + "\n")

# SIMULATION
image = os.path.join(arguments.work, "scan_shift.vvp")
simulation = os.path.join(arguments.work, "simulation.log")
for stale in (image, simulation):
    if os.path.exists(stale):
        os.remove(stale)
run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, *arguments.netlist, cells, *arguments.model],
    os.path.join(arguments.work, "compile.log"))
run(["vvp", "-n", image], simulation)
with open(simulation) as file:
    log = file.read()
for line in log.splitlines():
    if line.startswith("MISMATCH"):
        print(line)
summary = re.search(r"^SHIFTED (\d+) cycles, (\d+) mismatches$", log, re.MULTILINE)
if not summary:
    stop(f"no summary line in {simulation}")
if int(summary.group(1)) != cycles:
    fail(f"simulation shifted {summary.group(1)} cycles of {cycles}")
if int(summary.group(2)):
    fail(f"{summary.group(2)} mismatches at scan outputs and flops")

print(f"{'chain':>6} {'flops':>6} {'inverting links':>16} {'output':>9}")
for bit in chain_bits:
    order, flips = chains[bit]
    polarity = "inverted" if (len(order) + sum(flips)) % 2 else "true"
    print(f"{bit:>6} {len(order):>6} {sum(flips):>16} {polarity:>9}")
print(f"shifted {cycles} cycles at {arguments.period:g} ns with scan_en, test_mode and rst_n at 1")
print(f"SUMMARY {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {summary.group(2)} mismatches "
      f"in {summary.group(1)} shift cycles")
if failures:
    print("scan shift simulation failed")
    sys.exit(1)
print("scan shift simulation passed")
