# Floorplan and scan check

import argparse
import math
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--flow-dir", default="build/flow")
parser.add_argument("--odb", help="database to check, by default FLOW_DIR/placed.odb")
parser.add_argument("--settings", default="flow/scripts/settings.tcl")
arguments = parser.parse_args()
odb_path = arguments.odb or f"{arguments.flow_dir}/placed.odb"

misses = []


def check(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


# Read the flow's settings
settings = {}
with open(arguments.settings) as handle:
    for line in handle:
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
halo = float(settings["macro_halo"])
target_utilization = float(settings["target_utilization"])
aspect_target = float(settings["core_aspect"])

# Open the database
print(f"Reading {odb_path}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_x0, core_y0 = core.xMin() / scale, core.yMin() / scale
core_x1, core_y1 = core.xMax() / scale, core.yMax() / scale
core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
die_width, die_height = die.dx() / scale, die.dy() / scale


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


# Outline and utilization
print("Checking the outline and utilization")
aspect = core_width / core_height
check(abs(aspect - aspect_target) <= 0.02 * aspect_target,
      f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} against {aspect_target} (wider than tall)")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / scale**2
utilization = area / (core_width * core_height)
check(utilization <= target_utilization,
      f"utilization {100 * utilization:.1f}% of the core (cells, taps and macros), target {100 * target_utilization:.0f}% when routed")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"{len(unplaced)} instances unplaced" + (f", e.g. {unplaced[0]}" if unplaced else ""))

# Cell flavors
standard = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
slvt = sum(1 for inst in standard if inst.getMaster().getName().endswith("_SL"))
share = slvt / max(1, len(standard))
check(share <= 0.35, f"SLVT {100 * share:.1f}% of {len(standard)} cells, limit 35%")

# Macros
print("Checking the macros")
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
for master, count in (("fakeregfile_32x46", 6), ("fakeram_32x46", 4), ("fakeram_256x128", 4)):
    check(len(by_master.get(master, [])) == count, f"{len(by_master.get(master, []))} {master}, expected {count}")

for inst in macros:
    x0, y0, x1, y1 = box_of(inst)
    inside = core_x0 - 1e-6 <= x0 and x1 <= core_x1 + 1e-6 and core_y0 - 1e-6 <= y0 and y1 <= core_y1 + 1e-6
    check(inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"{inst.getName()} inside the core and fixed ({inst.getPlacementStatus()})")


def pins_face_east(inst):
    # The kit's memories have every pin on the left edge, so MY turns them east
    return inst.getOrient() in ("MY", "R180")


fifo = by_master.get("fakeregfile_32x46", [])
for inst in fifo:
    check(pins_face_east(inst), f"FIFO macro {inst.getName()} has its pins east ({inst.getOrient()})")
if fifo:
    columns = sorted({round(box_of(inst)[0], 2) for inst in fifo})
    centre = (min(box_of(i)[0] for i in fifo) + max(box_of(i)[2] for i in fifo)) / 2
    fraction = (centre - core_x0) / core_width
    check(len(columns) == 2 and all(sum(1 for i in fifo if round(box_of(i)[0], 2) == c) == 3 for c in columns),
          f"FIFO macros in two columns of three (columns at x {columns})")
    check(0.15 <= fraction <= 0.25, f"FIFO columns centred at {fraction:.2f} of the width, planned 0.2")

lines = sorted(by_master.get("fakeram_256x128", []), key=lambda inst: box_of(inst)[0])
for inst in lines:
    x0, y0, x1, y1 = box_of(inst)
    check(abs(y1 - core_y1) < 0.5, f"line buffer {inst.getName()} flush with the north edge (top at {y1:.2f}, core {core_y1:.2f})")
    check(x0 >= core_x0 + 0.45 * core_width, f"line buffer {inst.getName()} in the east half (x {x0:.2f})")
if len(lines) == 4:
    for west, east in (lines[0:2], lines[2:4]):
        check(pins_face_east(west) and not pins_face_east(east),
              f"line buffers {west.getName()} and {east.getName()} face their shared channel ({west.getOrient()}, {east.getOrient()})")

contexts = by_master.get("fakeram_32x46", [])
if contexts:
    centre = sum((box_of(i)[0] + box_of(i)[2]) / 2 for i in contexts) / len(contexts)
    fraction = (centre - core_x0) / core_width
    check(0.3 <= fraction <= 0.6, f"context macros in the middle, centred at {fraction:.2f} of the width")

# Keep-outs: no standard cell within the halo of a macro, and the channels keep their blockages
print("Checking the keep-outs")
intruders = []
boxes = [(inst.getName(), box_of(inst)) for inst in standard]
for macro in macros:
    mx0, my0, mx1, my1 = box_of(macro)
    for name, (x0, y0, x1, y1) in boxes:
        if x1 > mx0 - halo + 1e-3 and x0 < mx1 + halo - 1e-3 and y1 > my0 - halo + 1e-3 and y0 < my1 + halo - 1e-3:
            intruders.append(f"{name} by {macro.getName()}")
check(not intruders, f"{len(intruders)} cells inside a {halo} um macro keep-out" + (f", e.g. {intruders[0]}" if intruders else ""))

# The legalizer takes every blockage as hard, so the flow releases the channel blockages after global placement.
# Their regions are read from the floorplan, and the placed cells in each are held to its density.
floorplan_db = odb.dbDatabase.create()
odb.read_db(floorplan_db, f"{arguments.flow_dir}/floorplan.odb")
channels = [b for b in floorplan_db.getChip().getBlock().getBlockages() if b.getMaxDensity() > 0]
check(len(channels) >= 4, f"{len(channels)} channel blockages in the floorplan (FIFO, context and two line-buffer channels)")
for channel in channels:
    box = channel.getBBox()
    x0, y0, x1, y1 = box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale
    used = 0.0
    for name, (cx0, cy0, cx1, cy1) in boxes:
        width = min(cx1, x1) - max(cx0, x0)
        height = min(cy1, y1) - max(cy0, y0)
        if width > 0 and height > 0:
            used += width * height
    free = (x1 - x0) * (y1 - y0)
    for macro in macros:
        mx0, my0, mx1, my1 = box_of(macro)
        width = min(mx1 + halo, x1) - max(mx0 - halo, x0)
        height = min(my1 + halo, y1) - max(my0 - halo, y0)
        if width > 0 and height > 0:
            free -= width * height
    density = 100.0 * used / max(free, 1e-9)
    check(density <= channel.getMaxDensity(),
          f"channel ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) {density:.0f}% full, limit {channel.getMaxDensity():.0f}%")

# Pins
print("Checking the pin sides")


def side_of(bterm):
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2 / scale
            y = (box.yMin() + box.yMax()) / 2 / scale
            distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
            sides.add(min(distances, key=distances.get))
            position = (x, y)
    return sides, position


rules = [
    (r"rx_axis_|rx_clk$|rx_rst_n$", "west"),
    (r"dma_axis_", "east"),
    (r"resend_|scan_", "south"),
    (r"core_clk$|core_rst_n$", "south"),
]
signal_bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
wrong = []
for bterm in signal_bterms:
    name = bterm.getName()
    sides, position = side_of(bterm)
    for pattern, side in rules:
        if re.match(pattern, name):
            if sides != {side}:
                wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no side'}")
            break
    else:
        wrong.append(f"{name} has no planned side")
check(not wrong, f"{len(wrong)} pins off their planned side" + (f", e.g. {wrong[0]}" if wrong else ""))
for name in ("core_clk", "core_rst_n"):
    bterm = block.findBTerm(name)
    if bterm:
        x, y = side_of(bterm)[1]
        check(math.hypot(x, y) <= 10.0, f"{name} at the southwest corner ({x:.2f}, {y:.2f})")

# Routing layers
print("Checking the routing layers")
top_signal = settings["signal_layers"].split("-")[1]
top_clock = settings["clock_layers"].split("-")[1]
limit = tech.findLayer("M7").getRoutingLevel()
check(tech.findLayer(top_signal).getRoutingLevel() <= limit, f"signal layers {settings['signal_layers']}, limit M7")
check(tech.findLayer(top_clock).getRoutingLevel() <= limit, f"clock layers {settings['clock_layers']}, limit M7")
high_pins = [b.getName() for b in signal_bterms for p in b.getBPins() for box in p.getBoxes()
             if box.getTechLayer().getRoutingLevel() > limit]
check(not high_pins, f"{len(high_pins)} signal pins above M7")
high_wires = []
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > limit:
            high_wires.append(net.getName())
            break
check(not high_wires, f"{len(high_wires)} signal nets routed above M7")

# Scan chains, traced from each scan_in through SI and QN and any buffers to a scan_out
print("Checking the scan chains")


def next_stages(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif re.match(r"(BUF|HB|INV)", master):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    found.append(("through", out.getNet()))
    return found


scan_ins = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in[")),
                  key=lambda b: int(re.search(r"\d+", b.getName()).group()))
chains = []
for bterm in scan_ins:
    net = bterm.getNet()
    flops = []
    seen = set()
    frontier = [net] if net else []
    end_port = None
    while frontier:
        current = frontier.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for port in current.getBTerms():
            if port.getName().startswith("scan_out["):
                end_port = port.getName()
        for kind, item in next_stages(current):
            if kind == "through":
                frontier.append(item)
            else:
                flops.append(item)
                out = item.findITerm("QN")
                if out and out.getNet():
                    frontier.append(out.getNet())
    chains.append((bterm.getName(), end_port, flops))

stitched = [chain for chain in chains if chain[2]]
if not stitched:
    print("note  no chains are stitched yet, so chain count and balance are not judged")
else:
    check(len(stitched) == 32, f"{len(stitched)} chains stitched, planned 32")
    lengths = [len(chain[2]) for chain in stitched]
    check(max(lengths) <= 1.10 * min(lengths), f"chain lengths {min(lengths)} to {max(lengths)}, within 10%")
    for name, end_port, flops in stitched:
        if end_port is None:
            check(False, f"chain from {name} reaches no scan_out")
        domains = set()
        for inst in flops:
            tag = odb.dbStringProperty_find(inst, "scan_domain")
            domains.add(tag.getValue() if tag else "untagged")
        if len(domains) > 1:
            check(False, f"chain from {name} crosses domains {sorted(domains)}")
        if re.search(r"first_stage", flops[-1].getName()):
            check(False, f"chain from {name} ends on synchronizer stage {flops[-1].getName()}")
    swapped = sum(1 for inst in standard if inst.getMaster().getName().startswith("SDFH"))
    chained = sum(lengths)
    check(chained == swapped, f"{chained} flops on chains, {swapped} scan flops placed")

if misses:
    print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
