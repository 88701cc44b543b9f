#!/usr/bin/env python3
"""Lists the routed nets of a DEF that pass within a margin of DRC marker boxes."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--markers", required=True, help="lines of rule x1 y1 x2 y2, in um")
parser.add_argument("--margin", type=float, default=0.1, help="um")
arguments = parser.parse_args()

boxes = []
for line in open(arguments.markers):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 5:
        raise SystemExit(f"{arguments.markers}: unreadable line: {line.strip()}")
    boxes.append([float(value) for value in fields[1:]])

units = None
nets = set()
net = None
inside = False
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
for line in open(arguments.def_file):
    if units is None:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        continue
    if line.startswith("NETS"):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    match = re.match(r"\s*-\s+(\S+)", line)
    if match:
        net = match.group(1)
    previous = None
    for x, y in point.findall(line):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        start = previous or (x, y)
        low_x, high_x = sorted((start[0], x))
        low_y, high_y = sorted((start[1], y))
        for x1, y1, x2, y2 in boxes:
            margin = arguments.margin
            if (low_x / units <= x2 + margin and high_x / units >= x1 - margin
                    and low_y / units <= y2 + margin and high_y / units >= y1 - margin):
                nets.add(net)
        previous = (x, y)
if units is None:
    raise SystemExit(f"{arguments.def_file}: no UNITS line")
for name in sorted(nets):
    print(name)
