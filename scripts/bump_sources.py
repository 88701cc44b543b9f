import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--straps", required=True)
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--first", nargs=2, type=float, default=[25.0, 50.0], metavar=("VDD", "VSS"))
parser.add_argument("--rows", nargs="+", type=float, default=[30.0, 80.0, 130.0])
parser.add_argument("--offset", type=float, default=4.0)
args = parser.parse_args()

straps = {"VDD": [], "VSS": []}
with open(args.straps) as file:
    header = file.readline().split()
    if header != ["net", "x_um", "y_min_um", "y_max_um"]:
        sys.exit(f"{args.straps}: unexpected header {header}")
    for line in file:
        net, x, low, high = line.split()
        straps[net].append((float(x), float(low), float(high)))


def on_strap(net, x, y):
    return any(abs(x - sx) < 1e-3 and low <= y <= high for sx, low, high in straps[net])


# FEED POINTS
# Each pad has a strap of its net 4 um to either side of its centre, and each
# strap is fed 4 um above and below the centre.
errors = 0
for net, first in zip(("VDD", "VSS"), args.first):
    if not straps[net]:
        sys.exit(f"{args.straps}: no M9 strap of {net}")
    east = max(x for x, _, _ in straps[net])
    points = []
    centre = first
    while centre - args.offset <= east + 1e-3:
        for row in args.rows:
            for x in (centre - args.offset, centre + args.offset):
                for y in (row - args.offset, row + args.offset):
                    if not on_strap(net, x, y):
                        print(f"error: {net} point ({x}, {y}) is on no M9 strap of {net}", file=sys.stderr)
                        errors += 1
                    points.append(f'["M9", {x:.3f}, {y:.3f}]')
        centre += args.pitch
    print(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
sys.exit(1 if errors else 0)
