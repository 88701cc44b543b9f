import argparse
import csv
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--chains", required=True, help="chain order written by the stitch")
parser.add_argument("--limits", required=True, help="locked limits of the block")
parser.add_argument("--utilization", type=float, required=True, help="starting utilisation, %%")
parser.add_argument("--max-utilization", type=float, default=70.0, help="placed, %%")
parser.add_argument("--aspect", type=float, required=True, help="core width over height")
parser.add_argument("--macros", type=int, required=True)
parser.add_argument("--keepout", type=float, required=True,
                    help="um kept free of rows and cells on a macro's pin, south and north sides")
parser.add_argument("--keepout-east", type=float, required=True,
                    help="um kept free on the east side of a macro in R0, the side without pins")
parser.add_argument("--north", required=True, help="ports and buses on the north edge")
parser.add_argument("--clock", default="clk", help="port at the middle of the south edge")
parser.add_argument("--scan-chains", type=int, required=True)
parser.add_argument("--scan-length", type=int, required=True)
parser.add_argument("--scan-exclude", default="", help="flops left out of scan, regex")
arguments = parser.parse_args()

failures = []


def check(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<28} {detail}")
    if not passed:
        failures.append(item)


database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_area = core.dx() * core.dy() / dbu**2

# UTILISATION AND OUTLINE
recorded = [odb.dbDoubleProperty.find(block, name)
            for name in ("synth_cell_area_um2", "macro_area_um2")]
if all(recorded):
    start = 100 * sum(area.getValue() for area in recorded) / core_area
    check("starting utilisation", abs(start - arguments.utilization) <= 1.0,
          f"{start:.1f}% (target {arguments.utilization:g}%)")
else:
    check("starting utilisation", False, "the floorplan recorded no synthesised area")
setting = os.environ.get("CORE_UTILIZATION", "unset")
check("utilisation setting", setting == f"{arguments.utilization:g}", f"CORE_UTILIZATION = {setting}")

placed_area = sum(
    inst.getMaster().getWidth() * inst.getMaster().getHeight()
    for inst in block.getInsts()) / dbu**2
placed = 100 * placed_area / core_area
check("placed utilisation", placed <= arguments.max_utilization,
      f"{placed:.1f}% (at most {arguments.max_utilization:.0f}%)")

aspect = core.dx() / core.dy()
check("core aspect", abs(aspect - arguments.aspect) <= 0.05 and core.dx() > core.dy(),
      f"{core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {aspect:.2f}:1, long side east-west")
setting = os.environ.get("CORE_ASPECT_RATIO", "unset")
check("aspect setting", setting == f"{arguments.aspect:g}", f"CORE_ASPECT_RATIO = {setting}")

unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

# MACROS AND KEEP-OUTS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check("macro count", len(macros) == arguments.macros, f"{len(macros)}")
keepout = round(arguments.keepout * dbu)


def overlaps(box, x_min, y_min, x_max, y_max):
    return box.xMin() < x_max and box.xMax() > x_min and box.yMin() < y_max and box.yMax() > y_min


for macro in macros:
    name = macro.getName()
    box = macro.getBBox()
    check(f"{name} orientation", macro.getOrient() == "R0", macro.getOrient())
    check(f"{name} fixed", macro.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"),
          macro.getPlacementStatus())
    check(f"{name} north edge", box.yMax() == core.yMax()
          and core.xMin() <= box.xMin() and box.xMax() <= core.xMax(),
          f"top {box.yMax() / dbu:.3f} um, core top {core.yMax() / dbu:.3f} um")
    east = round(arguments.keepout_east * dbu)
    zone = (box.xMin() - keepout + 1, box.yMin() - keepout + 1,
            box.xMax() + east - 1, box.yMax() + keepout - 1)
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *zone)]
    check(f"{name} rows kept out", not rows,
          f"{len(rows)} rows within {arguments.keepout} um ({arguments.keepout_east} um east)")
    cells = [inst.getName() for inst in block.getInsts()
             if inst != macro and inst.isPlaced() and overlaps(inst.getBBox(), *zone)]
    check(f"{name} cells kept out", not cells,
          f"{len(cells)} cells within {arguments.keepout} um ({arguments.keepout_east} um east)")
    others = [other.getName() for other in macros
              if other != macro and overlaps(other.getBBox(), box.xMin(), box.yMin(),
                                             box.xMax(), box.yMax())]
    check(f"{name} overlap", not others, ", ".join(others) or "none")

# PINS
north = arguments.north.split()
middle = (die.xMin() + die.xMax()) / 2
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        misplaced.append(f"{name} unplaced")
        continue
    y = boxes[0].yMax() if boxes[0].yMax() == die.yMax() else boxes[0].yMin()
    edge = "north" if y == die.yMax() else "south" if y == die.yMin() else "other"
    wanted = "north" if re.sub(r"\[\d+\]$", "", name) in north else "south"
    if edge != wanted:
        misplaced.append(f"{name} on {edge}")
    if name == arguments.clock:
        centre = (boxes[0].xMin() + boxes[0].xMax()) / 2
        check("clock at middle of south", abs(centre - middle) <= dbu,
              f"{(centre - middle) / dbu:+.3f} um from the middle")
check("pin sides", not misplaced, ", ".join(misplaced[:8]) or "north and south lists held")

# ROUTING LAYERS
with open(arguments.limits, "rb") as file:
    routing = tomllib.load(file)["routing"]
level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
setting = os.environ.get("MAX_ROUTING_LAYER", "unset")
check("routing layer setting", level.get(setting, 99) <= level[routing["top_layer"]],
      f"MAX_ROUTING_LAYER = {setting}, limit {routing['top_layer']}")
high = set()
for bterm in block.getBTerms():
    limit = routing["top_supply_layer" if bterm.getSigType() in ("POWER", "GROUND") else "top_layer"]
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if level[box.getTechLayer().getName()] > level[limit]:
                high.add(f"pin {bterm.getName()}")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer and level[layer.getName()] > level[routing["top_supply_layer"]]:
                high.add(f"supply {net.getName()} on {layer.getName()}")
    if net.getWire() and net.getSigType() not in ("POWER", "GROUND"):
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if level[shape.layer.getName()] > level[routing["top_layer"]]:
                    high.add(f"net {net.getName()} on {shape.layer.getName()}")
check("layers used", not high, ", ".join(sorted(high)[:8]) or f"none above {routing['top_layer']}")

# SCAN CHAINS
passing = re.compile(r"^(BUF|INV|HB)")
scan_flops = {inst.getName() for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())
         and not (arguments.scan_exclude and re.search(arguments.scan_exclude, inst.getName()))]
check("no plain flops", not plain, f"{len(plain)} flops without scan")


def next_stage(net, chain):
    """Follow a net through buffers and inverters to the next SI pin or the scan output."""
    if net is None:
        return None
    if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
        return "end"
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
            found.append(inst)
        elif passing.match(inst.getMaster().getName()):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            stage = next_stage(output.getNet(), chain)
            if stage:
                found.append(stage)
    return found[0] if len(found) == 1 else None


traced = {}
broken = []
for chain in range(arguments.scan_chains):
    port = block.findBTerm(f"scan_in[{chain}]")
    stage = next_stage(port.getNet(), chain) if port else None
    members = []
    while stage not in (None, "end") and len(members) <= len(scan_flops):
        members.append(stage.getName())
        stage = next_stage(stage.findITerm("QN").getNet(), chain)
    if stage != "end":
        broken.append(f"chain {chain} after {len(members)} flops")
    traced[chain] = members
check("chains traced", not broken, ", ".join(broken) or f"{len(traced)} chains from scan_in to scan_out")
lengths = [len(members) for members in traced.values()]
chains = os.environ.get("SCAN_CHAINS", "unset")
check("chain count", len(traced) == arguments.scan_chains and chains == str(arguments.scan_chains),
      f"{len(traced)} (SCAN_CHAINS = {chains})")
length = os.environ.get("SCAN_MAX_LENGTH", "unset")
check("chain length", max(lengths) <= arguments.scan_length
      and length.isdigit() and int(length) <= arguments.scan_length,
      f"{min(lengths)} to {max(lengths)} flops (at most {arguments.scan_length})")
covered = [name for members in traced.values() for name in members]
check("every scan flop chained once", sorted(covered) == sorted(scan_flops),
      f"{len(covered)} on chains, {len(scan_flops)} scan flops")
with open(arguments.chains) as file:
    recorded = {}
    for row in csv.DictReader(file):
        recorded.setdefault(int(row["chain"]), []).append(row["instance"])
check("chain record", recorded == traced, "order written by the stitch matches the database")

print(f"{len(failures)} of the checks failed" if failures else "floorplan and scan check passed")
sys.exit(1 if failures else 0)
