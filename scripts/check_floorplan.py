# ============================================================================
# check_floorplan.py : placed or final design against the layout targets
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py -- --results DIR
#         --config flow/config.mk --platform build/platform/asap7
#         [--odb FILE] [--final]

import argparse
import collections
import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import fail, note, passed, verdict  # noqa: E402

UTILIZATION_TOLERANCE = 0.01     # absolute, on 0.54
ASPECT_TOLERANCE      = 0.01     # relative, on 1.6
SLVT_LIMIT            = 0.28
WITHDRAWN             = "fakeram7_2048x39"
HIST_MASTER           = "fakeram_256x128"
OFFSET_MASTER         = "fakeram_256x64"
HIST_ORIENT           = ["R0", "MY", "R0", "MY"]
OFFSET_ORIENT         = "R0"
PORT_EDGES            = [("s_axis_*", "west"), ("lookup_*", "east"), ("clk", "south"),
                         ("rst_n", "south"), ("ring_*", "south"), ("scan_*", "south"),
                         ("irq", "south")]
SIGNAL_LAYERS         = ["M%d" % n for n in range(1, 8)]
CHAIN_COUNT           = 8
LOCKUP_MASTER         = "DLLx1_ASAP7_75t_L"
PHYSICAL_TYPES        = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_PREFIXES     = ("TAPCELL", "FILLER", "DECAP")
FIRST_STAGE           = re.compile(r"sync\.meta(\$\S*)?$")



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


def bus_index(name):
    indices = re.findall(r"\[(\d+)\]", name.replace("\\", ""))
    return int(indices[-1]) if indices else -1


def bank_index(inst):
    return bus_index(inst.getName())


def plain_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--odb", help="database to check, 3_place.odb of the results folder by default")
parser.add_argument("--final", action="store_true",
                    help="the database must be routed and its scan chains stitched")
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

settings = read_settings(arguments.config)
layout_path = arguments.odb or os.path.join(arguments.results, "3_place.odb")
placed = read_block(layout_path)
synthesized = read_block(os.path.join(arguments.results, "1_synth.odb"))
if placed is None or synthesized is None:
    verdict("check_floorplan")
print("      database %s" % layout_path)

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
# Threshold voltage mix
# ----------------------------------------------------------------------------

def physical_only(master):
    return (master.getType().startswith(PHYSICAL_TYPES)
            or master.getName().startswith(PHYSICAL_PREFIXES))


logic_cells = 0
slvt_cells = 0
for inst in placed.getInsts():
    master = inst.getMaster()
    if master.isBlock() or physical_only(master):
        continue
    logic_cells += 1
    if master.getName().endswith("_SL"):
        slvt_cells += 1
if logic_cells == 0:
    fail("no logic cells in the database")
else:
    share = slvt_cells / logic_cells
    label = "SLVT %d of %d logic cells, %.1f%%" % (slvt_cells, logic_cells, 100 * share)
    if share <= SLVT_LIMIT:
        passed(label)
    else:
        fail(label + ", limit %.0f%%" % (100 * SLVT_LIMIT))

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


def layer_list(counts):
    return " ".join("%s %d" % (layer, counts[layer]) for layer in sorted(counts))


def count_via(counts, via, origin_x, origin_y):
    for box in via.getBoxes():
        if (box.xMin() + origin_x < window[2] and window[0] < box.xMax() + origin_x
                and box.yMin() + origin_y < window[3] and window[1] < box.yMax() + origin_y):
            counts[box.getTechLayer().getName()] += 1


# Grid and other special wires, vias split into their layer shapes
grid_shapes = collections.Counter()
for net in placed.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not overlaps(box, window):
                continue
            if box.isVia():
                origin_x, origin_y = box.getViaXY()
                count_via(grid_shapes, box.getTechVia() or box.getBlockVia(), origin_x, origin_y)
            else:
                grid_shapes[box.getTechLayer().getName()] += 1
for fill in placed.getFills():
    rect = fill.getRect()
    if overlaps(rect, window):
        grid_shapes["fill " + fill.getTechLayer().getName()] += 1
if grid_shapes:
    fail("keep-out holds %d power grid or fill shapes: %s"
         % (sum(grid_shapes.values()), layer_list(grid_shapes)))
else:
    passed("keep-out holds no power grid or fill shape on any layer")

# Signal wires and vias, on any layer. The Python binding has no wire shape
# iterator, so each wire is walked path by path.
signal_shapes = collections.Counter()
routed_nets = 0
shape_count = 0
for net in placed.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            shape_count += 1
            if not overlaps(shape, window):
                continue
            if shape.isVia():
                origin = path_shape.point
                count_via(signal_shapes, shape.getTechVia() or shape.getVia(), origin.getX(), origin.getY())
            else:
                signal_shapes[shape.getTechLayer().getName()] += 1
if routed_nets == 0:
    message = "no signal routing in the database, keep-out wiring not judged"
    if arguments.final:
        fail(message)
    else:
        note(message)
elif signal_shapes:
    fail("keep-out holds %d signal routing shapes: %s"
         % (sum(signal_shapes.values()), layer_list(signal_shapes)))
else:
    passed("keep-out holds no signal wire or via, %d shapes of %d routed nets read"
           % (shape_count, routed_nets))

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
    north_ok = core.yMax() - box.yMax() < 8 * placed.getRows()[0].getSite().getHeight()
    label = "B%d %s %s, %.2f um from the keep-out" % (index, inst.getName(), orient, gap / dbu)
    if orient == HIST_ORIENT[index] and side_ok and gap >= clearance and north_ok and inst.isFixed():
        passed(label)
    else:
        fail(label + " (wants %s, %s of the keep-out, %.0f um clear, at the north edge, fixed)"
             % (HIST_ORIENT[index], "west" if index < 2 else "east", clearance / dbu)
             + " within eight rows of the north edge")

middle_y = (core.yMin() + core.yMax()) / 2
east_fifth = die.xMin() + 0.8 * die.dx()
for inst in offset:
    box = inst.getBBox()
    north = box.yMin() >= middle_y
    label = "offset bank %s %s, %s of the lookup pins" % (inst.getName(), inst.getOrient(),
                                                         "north" if north else "south")
    if (inst.getOrient() == OFFSET_ORIENT and (box.xMin() + box.xMax()) / 2 >= east_fifth
            and (north or box.yMax() <= middle_y) and inst.isFixed()):
        passed(label)
    else:
        fail(label + " (wants %s, centred in the east fifth, fixed)" % OFFSET_ORIENT)
north_count = sum(1 for inst in offset if inst.getBBox().yMin() >= middle_y)
north_floor = min([inst.getBBox().yMin() for inst in offset if inst.getBBox().yMin() >= middle_y]
                  or [core.yMax()])
south_roof = max([inst.getBBox().yMax() for inst in offset if inst.getBBox().yMin() < middle_y]
                 or [core.yMin()])
lookup_gap = north_floor - south_roof
if lookup_gap < float(settings["LOOKUP_GAP"]) * dbu:
    fail("lookup gap between the offset bank pairs %.2f um, %s um wanted"
         % (lookup_gap / dbu, settings["LOOKUP_GAP"]))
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

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def clock_root(inst):
    """Clock port behind a register, through tree buffers and clock gates."""
    pin = inst.findITerm("CLK")
    net = pin.getNet() if pin is not None else None
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source is not None else None
    return None


def scan_stops(net):
    """Next SI pins or scan_out ports of a net, through buffers, gates and the lockup latch."""
    stops = []
    latches = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                stops.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith(("BUF", "INV", "AND2")) and pin == "A":
                output = inst.findITerm("Y").getNet()
            elif master.startswith("DLL") and pin == "D":
                latches.append(inst)
                output = inst.findITerm("Q").getNet()
            elif is_scan_flop(inst) and pin == "SI":
                stops.append(("flop", inst))
                continue
            else:
                continue
            if output is not None:
                pending.append(output)
    return stops, latches


def stitched(bterm):
    net = bterm.getNet()
    return net is not None and any(kind == "flop" for kind, _ in scan_stops(net)[0])


scan_flops = [inst for inst in placed.getInsts() if is_scan_flop(inst)]
chain_heads = sorted([bterm for bterm in placed.getBTerms() if bterm.getName().startswith("scan_in")],
                     key=lambda bterm: bus_index(bterm.getName()))
if not any(stitched(bterm) for bterm in chain_heads):
    message = ("scan chains not stitched, no scan_in reaches an SI pin; chain check not run "
               "for %d scan flops" % len(scan_flops))
    if arguments.final:
        fail(message)
    else:
        note(message)
else:
    lengths = []
    seen = set()
    chain_faults = []
    lockups = 0
    for bterm in chain_heads:
        index = bus_index(bterm.getName())
        label = "chain %d" % index
        flops = []
        latches = []
        net = bterm.getNet()
        end = None
        while net is not None:
            stops, passed_latches = scan_stops(net)
            latches += passed_latches
            stops = [(kind, item) for kind, item in stops
                     if kind == "port" or item.getName() not in seen]
            if len(stops) != 1:
                where = flops[-1].getName() if flops else bterm.getName()
                chain_faults.append("%s %s after %s (%d flops)"
                                    % (label, "forks" if stops else "breaks", where, len(flops)))
                break
            kind, item = stops[0]
            if kind == "port":
                end = item
                break
            seen.add(item.getName())
            flops.append(item)
            output = item.findITerm("QN")
            net = output.getNet() if output is not None else None
        lengths.append(len(flops))
        lockups += len(latches)
        if end is None:
            continue
        if bus_index(end.getName()) != index:
            chain_faults.append("%s ends on %s" % (label, end.getName()))
        if flops and FIRST_STAGE.search(plain_name(flops[-1].getName())):
            chain_faults.append("%s ends on the synchronizer first stage %s" % (label, flops[-1].getName()))
        roots = [clock_root(flop) for flop in flops]
        changes = sum(1 for before, after in zip(roots, roots[1:]) if before != after)
        if None in roots:
            chain_faults.append("%s has a flop without a clock port behind it" % label)
        if len(latches) > 1 or changes > 1 or len(latches) != changes:
            chain_faults.append("%s: clock domain crossings %d, lockup latches %d, equal and at most 1 wanted"
                                % (label, changes, len(latches)))
        for latch in latches:
            if latch.getMaster().getName() != LOCKUP_MASTER:
                chain_faults.append("%s lockup latch %s is a %s, %s wanted"
                                    % (label, latch.getName(), latch.getMaster().getName(), LOCKUP_MASTER))
    covered = len(seen)
    if (len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) <= 1
            and covered == len(scan_flops)):
        passed("%d scan chains of %d to %d flops, %d lockup latches"
               % (CHAIN_COUNT, min(lengths), max(lengths), lockups))
    else:
        fail("scan chains %s cover %d of %d scan flops, %d chains and a spread of one wanted"
             % (lengths, covered, len(scan_flops), CHAIN_COUNT))
    if chain_faults:
        for fault in chain_faults:
            fail(fault)
    else:
        passed("every chain ends on its own scan_out and not on a synchronizer first stage, "
               "with a lockup latch at each domain crossing")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict("check_floorplan")
