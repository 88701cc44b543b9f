import argparse
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_common import run, stop  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True, help="module of the stage netlist")
parser.add_argument("--odb", required=True, help="stage database")
parser.add_argument("--liberty", action="append", required=True, help="Liberty for the power report")
parser.add_argument("--model-liberty", action="append", required=True, help="Liberty for the cell models")
parser.add_argument("--model", action="append", default=[], help="Verilog model of a cell or macro")
parser.add_argument("--source", action="append", default=[], help="RTL beside the stage netlist")
parser.add_argument("--bench", required=True)
parser.add_argument("--bench-top", default="pcf_top_tb")
parser.add_argument("--dump", required=True, help="module bound into the testbench that writes the VCD")
parser.add_argument("--plusargs", default="+test=workload +period_ns=0.943")
parser.add_argument("--instance", required=True, help="instance of the block in the testbench, as pcf_top_tb.dut")
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", default="", help="parasitics of a routed database, in place of the estimate")
parser.add_argument("--platform", required=True, help="kit folder with setRC.tcl")
parser.add_argument("--parasitics", choices=["placement", "global_routing"], default="placement")
parser.add_argument("--max-unannotated", type=float, default=0.01, help="fraction of pins")
parser.add_argument("--report", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
arguments = parser.parse_args()

for path in [arguments.odb, *arguments.liberty, *arguments.model_liberty, *arguments.model, *arguments.source,
             arguments.bench, arguments.dump, arguments.sdc, *([arguments.spef] if arguments.spef else [])]:
    if not os.path.isfile(path):
        stop(f"{path}: no such file")
os.makedirs(arguments.work, exist_ok=True)
for path in (arguments.report, arguments.table):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    if os.path.exists(path):
        os.remove(path)

started = time.time()
tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stage_power.tcl")
openroad = ["openroad", "-no_init", "-exit", "-threads", str(arguments.threads), tcl]

# STAGE NETLIST
# Fillers, taps and decaps have no connections and are left out.
written = os.path.join(arguments.work, "stage.v")
os.environ.update(ODB=arguments.odb, STEP="netlist", NETLIST=written)
run(openroad, os.path.join(arguments.work, "netlist.log"), arguments.timeout)
stage_netlist = os.path.join(arguments.work, "netlist.v")
EMPTY = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
instances = []
found_module = False
with open(written) as source, open(stage_netlist, "w") as target:
    for line in source:
        if EMPTY.match(line):
            continue
        target.write(line)
        found_module |= bool(re.match(rf"^\s*module\s+{re.escape(arguments.block)}\b", line))
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
if not found_module:
    stop(f"no module {arguments.block} in the netlist of {arguments.odb}")

# CELL MODELS
cells = os.path.join(arguments.work, "cells.v")
run(netlist.cell_models(arguments.model_liberty, arguments.model, cells), os.path.join(arguments.work, "cells.log"),
    arguments.timeout)
leaf_masters = set()
for path in [cells, *arguments.model]:
    with open(path) as file:
        leaf_masters.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.MULTILINE))

# The netlist has cells named as _123_, so names with a leading underscore
# are traced. The models' own nets are named the same way and would double
# the dump, so they are kept out of the trace.
DECLARATION = re.compile(r"^(\s*(?:reg|wire)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;)$", re.MULTILINE)
with open(cells) as file:
    bodies = re.split(r"(?=^module\s)", file.read(), flags=re.MULTILINE)
for number, body in enumerate(bodies):
    header = re.match(r"module\s+\S+\s*\(([^)]*)\)", body)
    if header:
        ports = {port.strip() for port in header.group(1).split(",")}
        bodies[number] = DECLARATION.sub(lambda match: match.group(1) if match.group(2) in ports else
                                         f"/*verilator tracing_off*/{match.group(1)}/*verilator tracing_on*/", body)
with open(cells, "w") as file:
    file.write("".join(bodies))

# TRACE SCOPE
# Verilator ignores the arguments of $dumpvars and dumps what its
# configuration traces, so the configuration keeps the dump to the block's
# nets and cell pins. Below an RTL module of the netlist (a partition under
# the top), only its ports are traced.
config = os.path.join(arguments.work, "trace.vlt")
with open(config, "w") as file:
    file.write("`verilator_config\n")
    file.write(f'tracing_off -scope "{arguments.bench_top}.*"\n')
    file.write(f'tracing_on -scope "{arguments.instance}.*"\n')
    for master, name in instances:
        if master not in leaf_masters:
            file.write(f'tracing_off -scope "{arguments.instance}.{name}.*.*"\n')

# BUILD
objects = os.path.join(arguments.work, "obj")
binary = os.path.join(objects, "bench")
if os.path.exists(binary):
    os.remove(binary)
# The model is compiled without optimisation, since its build takes minutes
# and its run seconds.
run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps", "-Wno-fatal",
     "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-CFLAGS", "-O0",
     "-j", str(arguments.threads), "--top-module", arguments.bench_top, f"-DPOWER_SCOPE={arguments.instance}",
     "--Mdir", objects, "-o", "bench", config, *arguments.model, cells, stage_netlist, *arguments.source,
     arguments.bench, arguments.dump], os.path.join(arguments.work, "build.log"), arguments.timeout)
built = time.time()

# WORKLOAD
vcd = os.path.join(arguments.work, "activity.vcd")
if os.path.exists(vcd):
    os.remove(vcd)
text = run([binary, *shlex.split(arguments.plusargs), f"+power_vcd={vcd}"], os.path.join(arguments.work, "bench.log"),
           arguments.timeout)
if "BENCH PASS" not in text.splitlines():
    stop(f"the testbench did not pass on the {arguments.block} netlist (log {arguments.work}/bench.log)")
run_line = re.search(r"^\w+: (\d+) records, .*, (\d+) edges$", text, re.MULTILINE)
if not os.path.isfile(vcd):
    stop(f"the testbench wrote no {vcd}")

# POWER
annotation = os.path.join(arguments.work, "annotation.txt")
os.environ.update(STEP="power", PLATFORM_DIR=arguments.platform, LIBERTY=" ".join(arguments.liberty),
                  SDC=arguments.sdc, SPEF=arguments.spef, PARASITICS=arguments.parasitics, VCD=vcd,
                  SCOPE=arguments.instance.replace(".", "/"), ANNOTATION=annotation, REPORT=arguments.report,
                  TABLE=arguments.table)
run(openroad, os.path.join(arguments.work, "power.log"), arguments.timeout)
with open(annotation) as file:
    text = file.read()
counts = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)$", text, re.MULTILINE))
if "unannotated" not in counts:
    stop(f"no annotation counts in {annotation}")
annotated = int(counts.get("vcd", 0))
unannotated = int(counts["unannotated"])
fraction = unannotated / max(annotated + unannotated, 1)

# SUMMARY
with open(arguments.report) as file:
    report = file.read()
logic = re.search(r"^logic power ([\d.]+) mW", report, re.MULTILINE)
total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", report, re.MULTILINE)
parasitics = f"SPEF {arguments.spef}" if arguments.spef else f"estimate_parasitics -{arguments.parasitics}"
activity = f"{run_line.group(1)} records over {run_line.group(2)} edges" if run_line else "the whole run"
with open(arguments.report, "a") as file:
    file.write(f"database {arguments.odb}\nconstraints {arguments.sdc}, typical Liberty\nparasitics {parasitics}\n"
               f"activity {arguments.plusargs}, {activity}, VCD of {arguments.instance}\n"
               f"pins annotated from the VCD {annotated}, unannotated {unannotated} ({100 * fraction:.2f}%)\n")
elapsed = time.time() - started
print(f"annotated pins {annotated}, unannotated {unannotated} ({100 * fraction:.2f}%)")
print(f"SUMMARY {arguments.block} {os.path.basename(arguments.odb)}: logic power "
      f"{logic.group(1) if logic else '?'} mW, total {float(total.group(1)) * 1e3 if total else 0:.3f} mW, "
      f"{elapsed:.0f} s ({built - started:.0f} s to build)")
if annotated == 0:
    stop(f"no activity was read for {arguments.instance} from {vcd}")
if fraction > arguments.max_unannotated:
    stop(f"{unannotated} pins ({100 * fraction:.2f}%) have no activity from the VCD, "
         f"over {100 * arguments.max_unannotated:.2f}% (list in {annotation})")
print(f"power report {arguments.report}, instances {arguments.table}")
