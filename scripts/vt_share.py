import argparse
import collections
import re
import sys

import check_common

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share, %%")
arguments = parser.parse_args()

block = check_common.read_block(arguments.odb)

# CELL COUNT BY FLAVOUR
# Taps, fillers and decaps have no signal pins and stay out of the count, so
# that filling a layout never lowers the share.
flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
counts = collections.Counter()
physical = 0
macros = collections.Counter()
unknown = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macros[name] += 1
        continue
    signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", name)
    if not signals:
        physical += 1
    elif match:
        counts[flavours[match.group(1)]] += 1
    else:
        unknown[name] += 1

total = sum(counts.values())
print(f"{block.getName()}: {total} standard cells in {arguments.odb}")
print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
for flavour in ("LVT", "RVT", "SLVT"):
    share = 100 * counts[flavour] / total if total else 0.0
    print(f"{flavour:<8} {counts[flavour]:>8} {share:>7.1f}%")
print(f"left out: {physical} physical cells, "
      f"{sum(macros.values())} macros ({', '.join(sorted(macros)) or 'none'})")

slvt = 100 * counts["SLVT"] / total if total else 100.0
print(f"SUMMARY SLVT {slvt:.1f}% of {total} cells")

failures = []
if unknown:
    failures.append(f"{sum(unknown.values())} cells of no known flavour: {', '.join(sorted(unknown)[:5])}")
if not total:
    failures.append("no standard cells")
if slvt > arguments.max_slvt:
    failures.append(f"SLVT share {slvt:.1f}% is over {arguments.max_slvt:g}%")
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"PASS  SLVT share {slvt:.1f}% (at most {arguments.max_slvt:g}%)")
