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
parser.add_argument("--limits", required=True, help="locked limits of the top")
parser.add_argument("--aspect", type=float, required=True, help="die width over height")
parser.add_argument("--band", type=float, required=True, help="north band, um")
parser.add_argument("--channel", type=float, required=True, help="widest channel between partitions, um")
parser.add_argument("--strip", type=float, required=True, help="lowest south strip, um")
parser.add_argument("--max-utilization", type=float, default=70.0, help="placed, %% of the rows")
parser.add_argument("--scan-chains", type=int, required=True)
parser.add_argument("--scan-length", type=int, required=True)
parser.add_argument("--scan-first", type=int, required=True, help="first scan bit of the top's own chains")
parser.add_argument("--scan-exclude", default="", help="flops left out of scan, regex")
arguments = parser.parse_args()

failures = []


def check(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<30} {detail}")
    if not passed:
        failures.append(item)


def um(value):
    return value / dbu


database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
instances = {inst.getName(): inst for inst in block.getInsts()}

# OUTLINE
aspect = die.dx() / die.dy()
check("die aspect", abs(aspect - arguments.aspect) <= 0.05,
      f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um, {aspect:.3f}:1")
unplaced = [name for name, inst in instances.items() if not inst.isPlaced()]
check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

# PARTITION ROW
partitions = [instances.get(f"u_group{group}") for group in range(4)]
partition_names = [f"u_group{group}" for group in range(4)]
check("four partitions", all(partitions), ", ".join(f"u_group{group}" for group in range(4)))
if not all(partitions):
    sys.exit(1)
for inst in partitions:
    check(f"{inst.getName()} orientation", inst.getOrient() == "R0", inst.getOrient())
    check(f"{inst.getName()} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"),
          inst.getPlacementStatus())
boxes = [inst.getBBox() for inst in partitions]
check("one row", len({box.yMin() for box in boxes}) == 1, f"bottom at {um(boxes[0].yMin()):.3f} um")
gaps = [boxes[index + 1].xMin() - boxes[index].xMax() for index in range(3)]
check("west to east", all(gap > 0 for gap in gaps), "u_group0 to u_group3")
check("channels", all(um(gap) <= arguments.channel for gap in gaps),
      f"{', '.join(f'{um(gap):.3f}' for gap in gaps)} um (at most {arguments.channel:g})")
band = um(core.yMax() - max(box.yMax() for box in boxes))
check("north band", band >= arguments.band - 0.1,
      f"{band:.3f} um of rows above the row (about {arguments.band:g})")
strip = um(min(box.yMin() for box in boxes) - core.yMin())
check("south strip", strip >= arguments.strip, f"{strip:.3f} um (at least {arguments.strip:g})")

# UTILISATION
# Cells over the rows that the top can use, which leaves out the partitions
# and the SRAMs with their keep-outs.
rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
            for inst in instances.values() if not inst.getMaster().isBlock())
utilization = 100 * cells / rows
check("placed utilisation", utilization <= arguments.max_utilization,
      f"{utilization:.1f}% of {rows / dbu**2:.0f} um2 of rows (at most {arguments.max_utilization:g}%)")

# SRAMS
for name, inst in instances.items():
    if inst.getMaster().isBlock() and name not in partition_names:
        halo = inst.getHalo()
        sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0, 0, 0, 0]
        box = inst.getBBox()
        inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                  and core.yMin() <= box.yMin() and box.yMax() <= min(b.yMin() for b in boxes))
        check(f"{name}", inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED") and inside,
              f"{inst.getOrient()}, in the strip, halo {min(sides) / dbu:g} um")


# PINS
def side(bterm):
    shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
    if not shapes:
        return "unplaced", None
    shape = shapes[0]
    if shape.yMax() == die.yMax():
        return "north", shape
    if shape.yMin() == die.yMin():
        return "south", shape
    if shape.xMax() == die.xMax():
        return "east", shape
    if shape.xMin() == die.xMin():
        return "west", shape
    return "inside", shape


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge, shape = side(bterm)
    stream = re.match(r"in(\d)_", name)
    wanted = "north" if stream else "east" if name.startswith("out_") else "south"
    if edge != wanted:
        misplaced.append(f"{name} on {edge}")
    elif stream:
        box = boxes[int(stream.group(1))]
        if not box.xMin() <= shape.xMin() and shape.xMax() <= box.xMax():
            misplaced.append(f"{name} not above u_group{stream.group(1)}")
    elif name in ("clk", "rst_n") and um(shape.xMin() - die.xMin()) > 10:
        misplaced.append(f"{name} {um(shape.xMin()):.1f} um from the southwest corner")
check("pin sides", not misplaced, ", ".join(misplaced[:8]) or
      "streams north over their partitions, records east, the rest south, clk and rst_n southwest")


# NORTH PORT BUFFERS
# Each north port meets one buffer, which must sit in the band.
def port_cells(bterm):
    net = bterm.getNet()
    return [iterm.getInst() for iterm in net.getITerms()] if net else []


top_of_row = max(box.yMax() for box in boxes)
stray = []
for bterm in block.getBTerms():
    if side(bterm)[0] != "north":
        continue
    loads = port_cells(bterm)
    if len(loads) != 1 or loads[0].getMaster().isBlock() or loads[0].getBBox().yMin() < top_of_row:
        stray.append(bterm.getName())
check("north port buffers in band", not stray, ", ".join(stray[:8]) or "one buffer each, in the band")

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
        for shape in pin.getBoxes():
            if level[shape.getTechLayer().getName()] > level[limit]:
                high.add(f"pin {bterm.getName()}")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer and level[layer.getName()] > level[routing["top_supply_layer"]]:
                high.add(f"supply {net.getName()} on {layer.getName()}")
            if layer and net.getSigType() not in ("POWER", "GROUND") \
                    and level[layer.getName()] > level[routing["top_layer"]]:
                high.add(f"net {net.getName()} on {layer.getName()}")
    if net.getWire() and net.getSigType() not in ("POWER", "GROUND"):
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if level[shape.layer.getName()] > level[routing["top_layer"]]:
                    high.add(f"net {net.getName()} on {shape.layer.getName()}")
check("layers used", not high, ", ".join(sorted(high)[:8]) or
      f"signals up to {routing['top_layer']}, supplies up to {routing['top_supply_layer']}")

# SCAN CHAINS
passing = re.compile(r"^(BUF|INV|HB)")
scan_flops = {name for name, inst in instances.items() if inst.getMaster().getName().startswith("SDFH")}
plain = [name for name, inst in instances.items()
         if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())
         and not (arguments.scan_exclude and re.search(arguments.scan_exclude, name))]
check("no plain flops", not plain, f"{len(plain)} flops without scan, {arguments.scan_exclude} aside")
excluded = [name for name in instances if arguments.scan_exclude and re.search(arguments.scan_exclude, name)]
check("synchroniser off the chains", not scan_flops.intersection(excluded),
      f"{len(excluded)} synchroniser flops, none a scan flop")


def next_stage(net, port):
    """Follow a net through buffers and inverters to the next SI pin, a partition pin or the port."""
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return "end"
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
            found.append(inst)
        elif inst.getName() in partition_names and iterm.getMTerm().getName().startswith("scan_in"):
            found.append((inst.getName(), iterm.getMTerm().getName()))
        elif passing.match(inst.getMaster().getName()):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            if output.getNet():
                stage = next_stage(output.getNet(), port)
                if stage:
                    found.append(stage)
    return found[0] if len(found) == 1 else None


traced = {}
broken = []
for bit in range(arguments.scan_first, arguments.scan_first + arguments.scan_chains):
    port = block.findBTerm(f"scan_in[{bit}]")
    stage = next_stage(port.getNet(), f"scan_out[{bit}]") if port and port.getNet() else None
    members = []
    while stage not in (None, "end") and not isinstance(stage, tuple) and len(members) <= len(scan_flops):
        members.append(stage.getName())
        stage = next_stage(stage.findITerm("QN").getNet(), f"scan_out[{bit}]")
    if stage != "end":
        broken.append(f"chain {bit} after {len(members)} flops")
    traced[bit] = members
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
doubled = [f"scan_out[{bit}]" for bit in traced
           if block.findNet(f"scan_out[{bit}]")
           and block.findNet(f"scan_out[{bit}]").getName() != block.findBTerm(f"scan_out[{bit}]").getNet().getName()]
check("scan outputs driven once", not doubled, ", ".join(doubled[:8]) or "no net left behind under a port's name")

# Partition g owns scan bits 16g to 16g + 15, which reach its pins through
# buffers only.
crossed = []
for group, inst in enumerate(partitions):
    for bit in range(16):
        port = block.findBTerm(f"scan_in[{16 * group + bit}]")
        stage = next_stage(port.getNet(), "") if port and port.getNet() else None
        if stage != (inst.getName(), f"scan_in[{bit}]"):
            crossed.append(f"scan_in[{16 * group + bit}]")
        output = inst.findITerm(f"scan_out[{bit}]")
        if next_stage(output.getNet(), f"scan_out[{16 * group + bit}]") != "end":
            crossed.append(f"scan_out[{16 * group + bit}]")
check("partition chains pass through", not crossed, ", ".join(crossed[:8]) or
      "bits 0 to 63 wired to their partitions through buffers only")

print(f"{len(failures)} of the checks failed" if failures else "floorplan and scan check passed")
sys.exit(1 if failures else 0)
