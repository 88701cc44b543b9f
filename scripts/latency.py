import argparse
import json
import os
import re
import shlex
import sys

from check_common import run, stop

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json with the RTL, the testbench and its runs")
parser.add_argument("--model", action="append", default=[], help="simulation model of a cell or macro")
parser.add_argument("--probe", required=True, help="module bound into the testbench")
parser.add_argument("--max-cycles", type=int, required=True, help="longest latency allowed")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)


try:
    with open(arguments.design) as file:
        design = json.load(file)
    bench = design["bench"]
    sources = [*arguments.model, *design["files"], *bench["files"], arguments.probe]
    runs = bench["plusargs"]
except (OSError, ValueError, KeyError) as error:
    stop(f"{arguments.design}: {error}")
for path in sources:
    if not os.path.isfile(path):
        stop(f"{path}: no such file")

# BUILD
# Assertions are compiled in, so the RTL's own check of the fixed latency
# fails a run as well.
objects = os.path.join(arguments.work, "obj")
binary = os.path.join(objects, "bench")
if os.path.exists(binary):
    os.remove(binary)
run(["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
     "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "2", "--top-module", bench["top"],
     "--Mdir", objects, "-o", "bench", *sources], os.path.join(arguments.work, "build.log"), arguments.timeout)

# RUNS
# The probe pairs each last-word SRAM read with the next line-buffer write.
probe = re.compile(r"^LATENCY last read to line-buffer write: (\d+) points, (\d+) to (\d+) cycles, "
                   r"(\d+) writes without a read$", re.MULTILINE)
port = re.compile(r"^idle port latency (\d+) cycles", re.MULTILINE)
failures = []
points = 0
figures = set()
port_figures = set()
print(f"{'run':<24} {'points':>7} {'shortest':>9} {'longest':>8} {'port':>5}")
for plusargs in runs:
    name = re.sub(r"[^\w=,]+", "", plusargs.replace(" ", ","))
    text = run([binary, *shlex.split(plusargs)], os.path.join(arguments.work, f"run.{name}.log"), arguments.timeout)
    found = probe.findall(text)
    if "BENCH PASS" not in text.splitlines():
        failures.append(f"{plusargs}: the testbench did not pass")
    if len(found) != 1:
        failures.append(f"{plusargs}: no latency line from the probe")
        continue
    count, shortest, longest, unmatched = map(int, found[0])
    port_figure = port.search(text)
    print(f"{plusargs:<24} {count:>7} {shortest:>9} {longest:>8} {port_figure.group(1) if port_figure else '-':>5}")
    if not count:
        failures.append(f"{plusargs}: no focal point reached the line buffer")
    if unmatched:
        failures.append(f"{plusargs}: {unmatched} line-buffer writes without a read")
    if count:
        points += count
        figures.update({shortest, longest})
    if port_figure:
        port_figures.add(int(port_figure.group(1)))

# VERDICT
if not figures:
    stop("no latency was measured")
worst = max(figures)
if len(figures) != 1:
    failures.append(f"latency varies from {min(figures)} to {worst} cycles, so the offset is not fixed")
if worst > arguments.max_cycles:
    failures.append(f"latency {worst} cycles is over {arguments.max_cycles}")
print(f"SUMMARY {worst} cycles from the last SRAM read to the line-buffer write over {points} points "
      f"(idle port latency {', '.join(map(str, sorted(port_figures))) or 'not reported'})")
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"PASS  latency {worst} cycles (at most {arguments.max_cycles})")
