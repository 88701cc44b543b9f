#!/usr/bin/env python3
"""Writes a partition timing view for hold analysis whose outputs change at their budget."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("view", help="timing view written by the flow")
parser.add_argument("out")
parser.add_argument("--uncertainty", type=float, required=True, help="partition hold uncertainty, ps")
parser.add_argument("--minimum", type=float, default=0.0, help="output minimum of the budget, ps")
arguments = parser.parse_args()

text = open(arguments.view).read()

# CLOCK LATENCY
latency = []
for side in ("min", "max"):
    match = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*"
                      r"values\s*\(\s*\"([-0-9.eE]+)\"" % side, text)
    if not match:
        raise SystemExit(f"{arguments.view}: no {side}_clock_tree_path at clk")
    latency.append(float(match.group(1)))
delay = sum(latency) / 2 + arguments.uncertainty + arguments.minimum

# OUTPUT ARCS
# Every clock-to-output delay table of the view becomes the budget's
# earliest change, counted from the clock pin. Transitions are kept.
def budget(match):
    values = re.sub(r"[-0-9.eE]+", f"{delay:.5f}", match.group(2))
    return match.group(1) + values + match.group(3)

count = 0
parts = re.split(r"(\btiming\s*\(\s*\)\s*\{)", text)
for index in range(1, len(parts), 2):
    body = parts[index + 1]
    if re.search(r"timing_type\s*:\s*rising_edge\s*;", body) and re.search(r"related_pin\s*:\s*\"clk\"", body):
        body, replaced = re.subn(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))",
                                 budget, body, count=2)
        count += replaced
        parts[index + 1] = body
if not count:
    raise SystemExit(f"{arguments.view}: no clock-to-output arcs")
text = "".join(parts)
text = re.sub(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", lambda m: f"library ({m.group(1)}_budget)", text, count=1)
open(arguments.out, "w").write(text)
print(f"{arguments.out}: {count} output delay tables at {delay:.1f} ps")
