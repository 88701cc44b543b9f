import argparse
import sys

import check_common

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--max-utilization", type=float, required=True, help="largest utilisation, %%")
arguments = parser.parse_args()

block = check_common.read_block(arguments.odb)
dbu = block.getDbUnitsPerMicron()

# AREAS
# Utilisation is cells, taps and macros over the core, as sign-off gives it.
# Fill and decaps are left out, and a partition placed in the top counts as
# a macro.
areas = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    kind = master.getType()
    if master.isBlock():
        areas["macros"] += area
    elif kind == "CORE_WELLTAP":
        areas["taps"] += area
    elif kind in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller() or "DECAP" in master.getName():
        areas["fill"] += area
    else:
        areas["cells"] += area
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
utilization = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area if core_area else 100.0

print(f"{block.getName()}: {arguments.odb}")
print(f"{'core':<8} {core_area:>10.1f} um2")
for name, area in areas.items():
    print(f"{name:<8} {area:>10.1f} um2")
print(f"SUMMARY utilisation {utilization:.1f}% (cells {areas['cells']:.0f} um2, macros {areas['macros']:.0f} um2, "
      f"core {core_area:.0f} um2)")
if not areas["cells"] or utilization > arguments.max_utilization:
    print(f"FAIL  utilisation {utilization:.1f}% is over {arguments.max_utilization:g}% or there are no cells")
    sys.exit(1)
print(f"PASS  utilisation {utilization:.1f}% (at most {arguments.max_utilization:g}%)")
