import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_common import run, stop  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True)
parser.add_argument("--top", required=True, help="testbench module")
parser.add_argument("--design", default="pcf_top", help="top module of the netlists")
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty", action="append", required=True, help="Liberty for the cell models")
parser.add_argument("--model", action="append", default=[], help="Verilog model of a cell or macro")
parser.add_argument("--case", required=True, help="case files without their endings, as tests/cases/workload")
parser.add_argument("--points", type=int, default=0, help="focal points to run, 0 for the whole first setting")
parser.add_argument("--seeds", type=int, default=8)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)

for path in [arguments.bench, *arguments.netlist, *arguments.liberty, *arguments.model]:
    if not os.path.isfile(path):
        stop(f"{path}: no such file")
for ending in ("count", "lines", "stim", "expect"):
    if not os.path.isfile(f"{arguments.case}.{ending}.hex"):
        stop(f"{arguments.case}.{ending}.hex: no such file")

# NETLISTS
# Fillers, taps and decaps are instances with no connections. They are left
# out, and every other instance must find a model.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
sources = []
masters = {}
for index, path in enumerate(arguments.netlist):
    copy = os.path.join(arguments.work, f"netlist{index}.v")
    module = None
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            if re.match(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$", line):
                continue
            target.write(line)
            header = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if header:
                module = header.group(1)
                masters[module] = {}
                continue
            found = INSTANCE.match(line)
            if module and found and found.group(1) not in KEYWORDS:
                masters[module][found.group(1)] = masters[module].get(found.group(1), 0) + 1
    sources.append(copy)
if arguments.design not in masters:
    stop(f"no module {arguments.design} in the netlists")

# CELL MODELS
# Yosys writes the Liberty models, and each flop and latch is given a start
# drawn from the testbench. All of a cell's state variables hold one bit of
# state, so they take the same draw.
raw_cells = os.path.join(arguments.work, "liberty_cells.v")
run(netlist.cell_models(arguments.liberty, arguments.model, raw_cells), os.path.join(arguments.work, "cells.log"),
    arguments.timeout)
with open(raw_cells) as file:
    text = file.read()
sequential = set()
modules = re.split(r"(?=^module\s)", text, flags=re.MULTILINE)
for number, body in enumerate(modules):
    name = re.match(r"module\s+(\w+)", body)
    states = re.findall(r"^\s*reg\s+(\\\S+|\w+)\s*;", body, re.MULTILINE)
    if not name or not states:
        continue
    sequential.add(name.group(1))
    draws = "".join(f"    {state} = start;\n" for state in states)
    start = (f"  initial begin : random_start\n    reg start;\n    wait ({arguments.top}.seeded);\n"
             f"    start = {arguments.top}.draw();\n{draws}  end\n")
    modules[number] = re.sub(r"endmodule\s*$", start + "endmodule\n\n", body)
cells = os.path.join(arguments.work, "cells.v")
with open(cells, "w") as file:
    file.write("".join(modules))
sources.append(cells)


def flop_count(module, seen=()):
    if module in seen:
        stop(f"module {module} instantiates itself")
    total = 0
    for master, count in masters.get(module, {}).items():
        if master in sequential:
            total += count
        elif master in masters:
            total += count * flop_count(master, seen + (module,))
    return total


expected_flops = flop_count(arguments.design)
if expected_flops == 0:
    stop("no sequential cell in the netlists")

# BUILD
image = os.path.join(arguments.work, f"{arguments.top}.vvp")
if os.path.exists(image):
    os.remove(image)
text = run(["iverilog", "-g2012", "-o", image, "-s", arguments.top, arguments.bench, *sources, *arguments.model],
           os.path.join(arguments.work, "compile.log"), arguments.timeout)
unexpected = [line for line in text.splitlines() if line.strip() and "sorry: constant selects" not in line]
if unexpected:
    stop(f"iverilog: {unexpected[0]}")

# RUNS
SUMMARY = re.compile(r"^RANDOM_INIT (PASS|FAIL): seed (\d+), (\d+) flops drawn, (\d+) of (\d+) records, "
                     r"(\d+) mismatches, first record (\w+)$", re.MULTILINE)


def simulate(seed):
    log = os.path.join(arguments.work, f"seed{seed}.log")
    command = ["vvp", "-n", image, f"+seed={seed}", f"+case={arguments.case}"]
    if arguments.points:
        command.append(f"+points={arguments.points}")
    try:
        text = run(command, log, arguments.timeout)
    except SystemExit:
        return seed, None, f"vvp failed, see {log}"
    return seed, SUMMARY.findall(text), log


failures = []
records_checked = 0
print(f"{'seed':>4} {'flops':>7} {'records':>8} {'mismatches':>10} {'first':>6}")
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for seed, found, detail in pool.map(simulate, range(1, arguments.seeds + 1)):
        if found is None:
            failures.append(f"seed {seed}: {detail}")
            continue
        if len(found) != 1:
            failures.append(f"seed {seed}: no summary line in {detail}")
            continue
        verdict, _, flops, records, points, mismatches, first = found[0]
        print(f"{seed:>4} {flops:>7} {records + '/' + points:>8} {mismatches:>10} {first:>6}")
        if int(flops) != expected_flops:
            failures.append(f"seed {seed}: {flops} flops drawn, the netlists hold {expected_flops}")
        if verdict != "PASS":
            with open(detail) as file:
                shown = [line for line in file if line.startswith("MISMATCH")][:3]
            failures.append(f"seed {seed}: {mismatches} mismatches, {records} of {points} records, first record "
                            f"{first}" + "".join(f"\n      {line.rstrip()}" for line in shown))
        records_checked += int(records)

print(f"SUMMARY {arguments.seeds} seeds, {records_checked} records, {len(failures)} failing seeds")
if failures:
    for failure in failures:
        print(f"  {failure}")
    stop("a run from a random start gave a wrong record or did not finish")
print("every record from every random start is exact")
