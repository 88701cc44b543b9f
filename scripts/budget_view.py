#!/usr/bin/env python3
"""Writes a partition timing view whose outputs change at their port budget.

For min delays (hold), every output changes at the partition's mean register
clock plus its hold uncertainty and output minimum. For max delays (setup),
each output changes as late as its budget lets it: the mean register clock
plus the period, less the setup uncertainty and the top's share of the
period (the SDC's output delay -max for that port, given as --output-max).
That share is divided by the late cell derate of the SDC that reads the
view, so that the derated arc lands on the budget, counted from the derated
mean register clock as the flat budget check counts it.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("view", help="timing view written by the flow")
parser.add_argument("out")
parser.add_argument("--side", choices=("min", "max"), default="min")
parser.add_argument("--uncertainty", type=float, required=True,
                    help="partition hold uncertainty (min) or setup uncertainty (max), ps")
parser.add_argument("--minimum", type=float, default=0.0, help="output minimum of the budget, ps")
parser.add_argument("--period", type=float, help="clock period, ps (max)")
parser.add_argument("--derate", type=float, default=1.0,
                    help="cell delay derate that the reading SDC applies; the arcs are divided by it (max)")
parser.add_argument("--output-max", action="append", default=[], metavar="PATTERN=PS",
                    help="the top's share of the period at the outputs that match PATTERN (max)")
arguments = parser.parse_args()
if arguments.side == "max" and (arguments.period is None or not arguments.output_max):
    parser.error("--side max needs --period and --output-max")

text = open(arguments.view).read()

# CLOCK LATENCY
latency = []
for side in ("min", "max"):
    match = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*"
                      r"values\s*\(\s*\"([-0-9.eE]+)\"" % side, text)
    if not match:
        raise SystemExit(f"{arguments.view}: no {side}_clock_tree_path at clk")
    latency.append(float(match.group(1)))
mean = sum(latency) / 2


# A port matches an SDC pattern by its bit or its whole bus, with the
# brackets taken literally, as in the budget check.
def matches(pattern, port):
    expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return any(re.fullmatch(expression, name) for name in (port, re.sub(r"\[\d+\]$", "", port)))


shares = []
for entry in arguments.output_max:
    pattern, _, value = entry.rpartition("=")
    if not pattern:
        parser.error(f"--output-max {entry}: expected PATTERN=PS")
    shares.append((pattern, float(value)))


def output_delay(pin):
    if arguments.side == "min":
        return mean + arguments.uncertainty + arguments.minimum
    # The last matching pattern binds, as the last set_output_delay does.
    share = None
    for pattern, value in shares:
        if matches(pattern, pin):
            share = value
    if share is None:
        raise SystemExit(f"{arguments.view}: output {pin} has no --output-max budget")
    return mean + (arguments.period - arguments.uncertainty - share) / arguments.derate


# OUTPUT ARCS
# Every clock-to-output delay table of the view becomes the budget's change
# time, counted from the clock pin. Transitions are kept. Each timing group
# belongs to the last pin opened before it.
count = 0
delays = []
parts = re.split(r"(\bpin\s*\(\s*\"?([^\"()]+?)\"?\s*\)\s*\{|\btiming\s*\(\s*\)\s*\{)", text)
# re.split with two groups yields text, whole match, pin name (or None), text, ...
pin = None
out = [parts[0]]
for index in range(1, len(parts), 3):
    header, name, body = parts[index], parts[index + 1], parts[index + 2]
    if name is not None:
        pin = name
    elif re.search(r"timing_type\s*:\s*rising_edge\s*;", body) and re.search(r"related_pin\s*:\s*\"clk\"", body):
        delay = output_delay(pin)

        def budget(match):
            return match.group(1) + re.sub(r"[-0-9.eE]+", f"{delay:.5f}", match.group(2)) + match.group(3)

        body, replaced = re.subn(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))",
                                 budget, body, count=2)
        count += replaced
        delays.append(delay)
    out.extend([header, body])
if not count:
    raise SystemExit(f"{arguments.view}: no clock-to-output arcs")
text = "".join(out)
text = re.sub(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)",
              lambda m: f"library ({m.group(1)}_budget_{arguments.side})", text, count=1)
open(arguments.out, "w").write(text)
print(f"{arguments.out}: {count} output delay tables at {min(delays):.1f} to {max(delays):.1f} ps ({arguments.side})")
