# ============================================================================
# check_floorplan.py : placed design against the floorplan targets
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py -- --results DIR
#         --config flow/config.mk --platform build/platform/asap7

import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION_TOLERANCE = 0.01     # absolute, on 0.54
ASPECT_TOLERANCE      = 0.01     # relative, on 1.6
WITHDRAWN             = "fakeram7_2048x39"
HIST_MASTER           = "fakeram_256x128"
OFFSET_MASTER         = "fakeram_256x64"
HIST_ORIENT           = ["R0", "MY", "R0", "MY"]
PORT_EDGES            = [("s_axis_*", "west"), ("lookup_*", "east"), ("clk", "south"),
                         ("rst_n", "south"), ("ring_*", "south"), ("scan_*", "south"),
                         ("irq", "south")]
SIGNAL_LAYERS         = ["M%d" % n for n in range(1, 8)]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.exists(path):
        fail("%s does not exist" % path)
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def overlaps(box, window):
    return (box.xMin() < window[2] and window[0] < box.xMax()
            and box.yMin() < window[3] and window[1] < box.yMax())


def covers(box, window):
    return (box.xMin() <= window[0] and box.yMin() <= window[1]
            and box.xMax() >= window[2] and box.yMax() >= window[3])


def bank_index(inst):
    indices = re.findall(r"\[(\d+)\]", inst.getName().replace("\\", ""))
    return int(indices[-1]) if indices else -1


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--platform", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

settings = read_settings(arguments.config)
placed = read_block(os.path.join(arguments.results, "3_place.odb"))
synthesized = read_block(os.path.join(arguments.results, "1_synth.odb"))
if placed is None or synthesized is None:
    sys.exit(1)

dbu = placed.getDbUnitsPerMicron()
die = placed.getDieArea()
core = placed.getCoreArea()

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

target_utilization = float(settings["FLOORPLAN_UTILIZATION"])
target_aspect = float(settings["FLOORPLAN_ASPECT"])

synthesized_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                       for inst in synthesized.getInsts())
utilization = synthesized_area / (core.dx() * core.dy())
if abs(utilization - target_utilization) <= UTILIZATION_TOLERANCE:
    passed("starting utilization %.2f%%" % (100 * utilization))
else:
    fail("starting utilization %.2f%%, target %.0f%% +- %.0f"
         % (100 * utilization, 100 * target_utilization, 100 * UTILIZATION_TOLERANCE))

for name, box in (("die", die), ("core", core)):
    aspect = box.dx() / box.dy()
    if abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE:
        passed("%s %.3f x %.3f um, aspect %.3f" % (name, box.dx() / dbu, box.dy() / dbu, aspect))
    else:
        fail("%s aspect %.3f, target %.2f" % (name, aspect, target_aspect))

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

half = round(float(settings["KEEPOUT_SIZE"]) * dbu / 2)
centre_x = die.xMin() + round(die.dx() / 3)
centre_y = die.yMin() + round(die.dy() / 2)
window = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
print("      keep-out %.3f %.3f %.3f %.3f um" % tuple(v / dbu for v in window))

inside = [inst.getName() for inst in placed.getInsts()
          if inst.isPlaced() and overlaps(inst.getBBox(), window)]
if inside:
    fail("keep-out holds %d instances, such as %s" % (len(inside), inside[:5]))
else:
    passed("keep-out holds no cell or macro")

if any(not blockage.isSoft() and covers(blockage.getBBox(), window)
       for blockage in placed.getBlockages()):
    passed("keep-out has a placement blockage")
else:
    fail("keep-out has no placement blockage")

obstructed = {obstruction.getBBox().getTechLayer().getName()
              for obstruction in placed.getObstructions()
              if covers(obstruction.getBBox(), window)}
missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
if missing:
    fail("keep-out has no routing obstruction on %s" % " ".join(missing))
else:
    passed("keep-out obstructed on M1 to M7")

grid_shapes = 0
signal_shapes = 0
for net in placed.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, window):
                grid_shapes += 1
    wire = net.getWire()
    if wire is not None:
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() in SIGNAL_LAYERS and overlaps(shape.getBox(), window):
                signal_shapes += 1
if grid_shapes:
    fail("keep-out holds %d power grid shapes" % grid_shapes)
else:
    passed("keep-out holds no power grid shape")
if signal_shapes:
    fail("keep-out holds %d signal routing shapes" % signal_shapes)
else:
    passed("keep-out holds no signal routing shape")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
hist = sorted([m for m in macros if m.getMaster().getName() == HIST_MASTER], key=bank_index)
offset = sorted([m for m in macros if m.getMaster().getName() == OFFSET_MASTER], key=bank_index)
others = [m.getName() for m in macros if m not in hist and m not in offset]
if len(macros) == 8 and len(hist) == 4 and len(offset) == 4 and not others:
    passed("8 macros: 4 %s, 4 %s" % (HIST_MASTER, OFFSET_MASTER))
else:
    fail("macros: %d %s, %d %s, others %s" % (len(hist), HIST_MASTER, len(offset), OFFSET_MASTER, others))

clearance = float(settings["HIST_KEEPOUT_CLEARANCE"]) * dbu
for index, inst in enumerate(hist):
    box = inst.getBBox()
    orient = inst.getOrient()
    side_ok = box.xMax() <= window[0] if index < 2 else box.xMin() >= window[2]
    gap = max(window[0] - box.xMax(), box.xMin() - window[2], window[1] - box.yMax(), box.yMin() - window[3])
    north_ok = core.yMax() - box.yMax() < placed.getRows()[0].getSite().getHeight()
    label = "B%d %s %s, %.2f um from the keep-out" % (index, inst.getName(), orient, gap / dbu)
    if orient == HIST_ORIENT[index] and side_ok and gap >= clearance and north_ok and inst.isFixed():
        passed(label)
    else:
        fail(label + " (wants %s, %s of the keep-out, %.0f um clear, at the north edge, fixed)"
             % (HIST_ORIENT[index], "west" if index < 2 else "east", clearance / dbu))

middle_y = (core.yMin() + core.yMax()) / 2
east_fifth = die.xMin() + 0.8 * die.dx()
for inst in offset:
    box = inst.getBBox()
    north = box.yMin() >= middle_y
    wanted = "R90" if north else "R270"
    label = "offset bank %s %s, %s of the lookup pins" % (inst.getName(), inst.getOrient(),
                                                         "north" if north else "south")
    if (inst.getOrient() == wanted and (box.xMin() + box.xMax()) / 2 >= east_fifth
            and (north or box.yMax() <= middle_y) and inst.isFixed()):
        passed(label)
    else:
        fail(label + " (wants %s, centred in the east fifth, fixed)" % wanted)
north_count = sum(1 for inst in offset if inst.getBBox().yMin() >= middle_y)
if north_count != 2:
    fail("%d offset banks north of the lookup pins, 2 wanted" % north_count)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


misplaced = []
top_layer = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
high_pins = []
for bterm in placed.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((edge for pattern, edge in PORT_EDGES if fnmatch.fnmatch(name, pattern)), None)
    pins = bterm.getBPins()
    if not pins:
        misplaced.append("%s unplaced" % name)
        continue
    box = pins[0].getBBox()
    edge = edge_of(box)
    if wanted is None or edge != wanted:
        misplaced.append("%s on %s, wants %s" % (name, edge, wanted))
        continue
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    if name.startswith("lookup_") and abs(centre_y - middle_y) > float(settings["LOOKUP_GAP"]) * dbu / 2:
        misplaced.append("%s not in the middle of the east edge" % name)
    if name in ("clk", "rst_n") and abs(centre_x - (die.xMin() + die.xMax()) / 2) > 5 * dbu:
        misplaced.append("%s not in the middle of the south edge" % name)
    for pin in pins:
        for shape in pin.getBoxes():
            if int(shape.getTechLayer().getName().lstrip("M")) > top_layer:
                high_pins.append(name)
if misplaced:
    fail("%d ports off their edge: %s" % (len(misplaced), misplaced[:8]))
else:
    passed("every port on its edge")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if settings.get("MAX_ROUTING_LAYER") == "M7" and not high_pins:
    passed("MAX_ROUTING_LAYER M7, no signal pin above it")
else:
    fail("MAX_ROUTING_LAYER %s, signal pins above it: %s"
         % (settings.get("MAX_ROUTING_LAYER"), high_pins[:5]))

# ----------------------------------------------------------------------------
# Withdrawn macro
# ----------------------------------------------------------------------------

named = []
for folder, _, files in os.walk(arguments.platform):
    for file_name in files:
        path = os.path.join(folder, file_name)
        if WITHDRAWN in file_name:
            named.append(path)
        elif not file_name.endswith(".gz") and os.path.getsize(path) < 50_000_000:
            with open(path, "rb") as handle:
                if WITHDRAWN.encode() in handle.read():
                    named.append(path)
libraries = [master.getName() for lib in placed.getDb().getLibs() for master in lib.getMasters()
             if master.getName() == WITHDRAWN]
used = [inst.getName() for inst in placed.getInsts() if inst.getMaster().getName() == WITHDRAWN]
if not os.path.isdir(os.path.join(arguments.platform, "lef")):
    fail("platform copy %s not found" % arguments.platform)
elif named or libraries or used:
    fail("%s present: files %s, masters %s, instances %s" % (WITHDRAWN, named[:3], libraries, used[:3]))
else:
    passed("no %s in the platform copy or the database" % WITHDRAWN)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def scan_loads(net):
    """SI pins that net reaches, through repair buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            elif iterm.getMTerm().getName() == "SI":
                found.append(inst)
    return found


scan_flops = [inst for inst in placed.getInsts() if inst.getMaster().getName().startswith("SDFH")]
chain_heads = [bterm for bterm in placed.getBTerms() if bterm.getName().startswith("scan_in")]
if not any(bterm.getNet() is not None and scan_loads(bterm.getNet()) for bterm in chain_heads):
    print("note  scan chains not stitched yet, no scan_in reaches an SI pin; chain check skipped "
          "for %d scan flops" % len(scan_flops))
else:
    chains = []
    for bterm in chain_heads:
        length = 0
        seen = set()
        loads = scan_loads(bterm.getNet()) if bterm.getNet() is not None else []
        while len(loads) == 1 and loads[0].getName() not in seen:
            flop = loads[0]
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
            loads = [inst for inst in scan_loads(net) if inst.getName() not in seen] if net else []
        chains.append(length)
    if len(chains) == 8 and max(chains) - min(chains) <= 1 and sum(chains) == len(scan_flops):
        passed("8 scan chains of %d to %d flops" % (min(chains), max(chains)))
    else:
        fail("scan chains %s for %d scan flops" % (chains, len(scan_flops)))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print("check_floorplan: %d checks failed" % len(failures))
    sys.exit(1)
print("check_floorplan: all checks passed")
sys.exit(0)
