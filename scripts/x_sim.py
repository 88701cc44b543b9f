import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_common import run, stop  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True)
parser.add_argument("--top", required=True, help="testbench module")
parser.add_argument("--source", action="append", required=True, help="RTL or netlist file")
parser.add_argument("--liberty", action="append", default=[], help="Liberty for cell models, with a netlist")
parser.add_argument("--model", action="append", default=[], help="Verilog model of a cell or macro")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)


for path in [arguments.bench, *arguments.source, *arguments.liberty, *arguments.model]:
    if not os.path.isfile(path):
        stop(f"{path}: no such file")

sources = list(arguments.source)
if arguments.liberty:
    cells = os.path.join(arguments.work, "cells.v")
    run(netlist.cell_models(arguments.liberty, arguments.model, cells), os.path.join(arguments.work, "cells.log"),
        arguments.timeout)
    sources.append(cells)

# Icarus says "sorry" where it takes a SystemVerilog form only in part, as in
# the coherence datapath. Every other message of the compiler is a failure.
image = os.path.join(arguments.work, f"{arguments.top}.vvp")
log = os.path.join(arguments.work, "simulation.log")
for stale in (image, log):
    if os.path.exists(stale):
        os.remove(stale)
text = run(["iverilog", "-g2012", "-o", image, "-s", arguments.top, arguments.bench, *sources, *arguments.model],
           os.path.join(arguments.work, "compile.log"), arguments.timeout)
unexpected = [line for line in text.splitlines() if line.strip() and "sorry: constant selects" not in line]
if unexpected:
    stop(f"iverilog: {unexpected[0]}")

text = run(["vvp", "-n", image], log, arguments.timeout)
for line in text.splitlines():
    if line.startswith(("UNKNOWN", "DATA UNKNOWN")):
        print(line)
summary = re.findall(r"^X_CHECK (PASS|FAIL): (.*)$", text, re.MULTILINE)
if len(summary) != 1:
    stop(f"no summary line in {log}")
verdict, detail = summary[0]
print(f"{arguments.top}: {detail}")
print(f"SUMMARY {detail}")
if verdict != "PASS":
    stop("four-state simulation found unknown control outputs or did not finish its traffic")
print("four-state simulation passed")
