# ============================================================================
# check_lef.py : LEF abstract against the routed database
# ============================================================================

# Run as: openroad -python -exit flow/handoff/check_lef.py -- --lef FILE --odb FILE

import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from verdict import fail, passed, verdict  # noqa: E402

SIGNAL_LAYERS = ["M%d" % n for n in range(1, 8)] + ["V%d" % n for n in range(1, 8)]
SUPPLY_LAYER  = "M9"
GRID_LAYERS   = ("M8", "M9")


def contains(outer, box):
    return outer[0] <= box[0] and outer[1] <= box[1] and outer[2] >= box[2] and outer[3] >= box[3]


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def side(box, width, height):
    if box[0] <= 0:
        return "west"
    if box[2] >= width:
        return "east"
    if box[1] <= 0:
        return "south"
    if box[3] >= height:
        return "north"
    return "inside"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def shape_text(shapes):
    return ", ".join("%s (%s)" % (layer, " ".join(str(v) for v in box)) for layer, box in sorted(shapes)[:3])


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Only the statements of an abstract are accepted. Anything else is a
# format the check does not know, and fails it.
def read_lef(path, dbu):
    macros = {}
    macro = pin = None
    layer = None
    section = None
    units = None

    def number(text):
        return round(float(text) * (units or dbu))

    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            where = "%s:%d" % (path, line_number)
            if section == "units":
                if keyword == "DATABASE" and words[1] == "MICRONS":
                    units = int(words[2])
                elif keyword == "END" and words[1:] == ["UNITS"]:
                    section = None
                else:
                    raise ValueError("%s: unread line in UNITS: %s" % (where, line.strip()))
            elif macro is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    pass
                elif keyword == "UNITS":
                    section = "units"
                elif keyword == "MACRO":
                    macro = {"name": words[1], "pins": {}, "obs": collections.defaultdict(list),
                             "size": None, "origin": (0, 0), "foreign": None, "class": None}
                    macros[words[1]] = macro
                elif keyword == "END" and words[1:] == ["LIBRARY"]:
                    pass
                else:
                    raise ValueError("%s: unread line: %s" % (where, line.strip()))
            elif pin is None and section != "obs":
                if keyword == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif keyword == "SIZE" and words[2] == "BY":
                    macro["size"] = (number(words[1]), number(words[3]))
                elif keyword == "ORIGIN":
                    macro["origin"] = (number(words[1]), number(words[2]))
                elif keyword == "FOREIGN":
                    macro["foreign"] = (words[1], number(words[2]), number(words[3]))
                elif keyword in ("SYMMETRY", "SITE"):
                    pass
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    if words[1] in macro["pins"]:
                        raise ValueError("%s: pin %s given twice" % (where, words[1]))
                    macro["pins"][words[1]] = pin
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                elif keyword == "END" and words[1:] == [macro["name"]]:
                    macro = None
                else:
                    raise ValueError("%s: unread line in MACRO: %s" % (where, line.strip()))
            elif section == "obs":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and layer and len(words) == 5:
                    macro["obs"][layer].append(tuple(number(v) for v in words[1:5]))
                elif keyword == "END" and len(words) == 1:
                    section = None
                else:
                    raise ValueError("%s: unread line in OBS: %s" % (where, line.strip()))
            else:
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "SHAPE":
                    pass
                elif keyword == "PORT":
                    layer = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and layer and len(words) == 5:
                    pin["shapes"].append((layer, tuple(number(v) for v in words[1:5])))
                elif keyword == "END" and len(words) == 1:
                    layer = None
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    pin = None
                else:
                    raise ValueError("%s: unread line in PIN %s: %s" % (where, pin["name"], line.strip()))
    if macro is not None or section is not None:
        raise ValueError("%s ends inside a MACRO or section" % path)
    return macros


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--odb", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
try:
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
except Exception as error:
    fail("database %s not read: %s" % (arguments.odb, error))
    verdict("check_lef")
dbu = block.getDbUnitsPerMicron()
print("      database %s" % arguments.odb)
print("      LEF      %s" % arguments.lef)

try:
    macros = read_lef(arguments.lef, dbu)
except (OSError, ValueError, IndexError) as error:
    fail("LEF not read: %s" % error)
    verdict("check_lef")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

top = block.getName()
if list(macros) != [top]:
    fail("the LEF holds the macros %s, only %s wanted" % (sorted(macros), top))
    verdict("check_lef")
macro = macros[top]
die = block.getDieArea()
width, height = die.dx(), die.dy()
origin = (-die.xMin(), -die.yMin())
if macro["size"] == (width, height) and macro["origin"] == origin and macro["class"] == "BLOCK":
    passed("CLASS BLOCK, size %.3f x %.3f um, origin as the die" % (width / dbu, height / dbu))
else:
    fail("outline: LEF CLASS %s SIZE %s ORIGIN %s, database die %s x %s at %s"
         % (macro["class"], macro["size"], macro["origin"], width, height, (die.xMin(), die.yMin())))


# LEF shapes are taken to die coordinates.
def placed(box):
    return (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1])


def die_side(box):
    return side((box[0] - die.xMin(), box[1] - die.yMin(), box[2] - die.xMin(), box[3] - die.yMin()),
                width, height)


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

terminals = {bterm.getName(): bterm for bterm in block.getBTerms()}
lef_pins = macro["pins"]
missing = sorted(set(terminals) - set(lef_pins))
extra = sorted(set(lef_pins) - set(terminals))
if missing:
    fail("%d ports of the database have no LEF pin: %s" % (len(missing), " ".join(missing[:8])))
if extra:
    fail("%d LEF pins are no port of the database: %s" % (len(extra), " ".join(extra[:8])))
if not missing and not extra:
    passed("%d pins, the ports of the database" % len(lef_pins))

placement = collections.Counter()
wrong = collections.defaultdict(list)
for name in sorted(set(terminals) & set(lef_pins)):
    bterm = terminals[name]
    pin = lef_pins[name]
    expected = collections.Counter((box.getTechLayer().getName(), rect(box))
                                   for bpin in bterm.getBPins() for box in bpin.getBoxes())
    found = collections.Counter((layer, placed(box)) for layer, box in pin["shapes"])
    if pin["direction"] != bterm.getIoType():
        wrong["direction"].append("%s %s, database %s" % (name, pin["direction"], bterm.getIoType()))
    if pin["use"] != bterm.getSigType():
        wrong["use"].append("%s %s, database %s" % (name, pin["use"], bterm.getSigType()))
    if not found:
        wrong["shapes"].append("%s has no shape" % name)
        continue
    if found != expected:
        wrong["shapes"].append("%s LEF %s, database %s"
                               % (name, shape_text(found - expected), shape_text(expected - found)))
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    sides = {die_side(box) for _, box in found}
    wanted = {die_side(box) for _, box in expected}
    if sides != wanted or "inside" in sides:
        wrong["side"].append("%s on %s, database %s" % (name, "/".join(sorted(sides)), "/".join(sorted(wanted))))
    for layer, box in found:
        placement[(die_side(box), layer)] += 1
for kind in ("direction", "use", "shapes", "side"):
    if wrong[kind]:
        fail("%d pins differ in %s: %s" % (len(wrong[kind]), kind, "; ".join(wrong[kind][:6])))
if not any(wrong.values()):
    passed("directions, uses, layers and positions of every pin as in the database")
print("      signal pin shapes by side and layer: %s"
      % ", ".join("%s %s %d" % (edge, layer, count) for (edge, layer), count in sorted(placement.items())))

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The grid's top straps are the special wires of the supply nets on M9, and
# each must be a pin shape of its net.
supply_pins = [name for name, bterm in terminals.items() if bterm.getSigType() in ("POWER", "GROUND")]
for use in ("POWER", "GROUND"):
    if not any(terminals[name].getSigType() == use for name in supply_pins):
        fail("the database has no %s port" % use)
for name in sorted(supply_pins):
    pin = lef_pins.get(name)
    if pin is None:
        continue
    net = terminals[name].getNet()
    straps = collections.Counter()
    for swire in net.getSWires() if net is not None else []:
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER:
                straps[rect(box)] += 1
    shapes = collections.Counter(placed(box) for layer, box in pin["shapes"] if layer == SUPPLY_LAYER)
    others = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
    if not straps:
        fail("%s has no %s straps in the database" % (name, SUPPLY_LAYER))
    elif shapes != straps or others:
        fail("%s pin: %d %s shapes and layers %s, database %d straps"
             % (name, sum(shapes.values()), SUPPLY_LAYER, others, sum(straps.values())))
    else:
        passed("%s USE %s, %d pin shapes on %s, the grid's straps" % (name, pin["use"], len(straps), SUPPLY_LAYER))

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

obs = {layer: [placed(box) for box in boxes] for layer, boxes in macro["obs"].items()}
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
open_layers = [layer for layer in SIGNAL_LAYERS if not any(contains(box, outline) for box in obs.get(layer, []))]
if open_layers:
    fail("the die is not obstructed on %s" % " ".join(open_layers))
else:
    passed("die obstructed on M1 to M7 and V1 to V7")

# Keep-out, as the database's obstructions
keepout = collections.defaultdict(list)
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    keepout[box.getTechLayer().getName()].append(rect(box))
uncovered = sorted(layer for layer, boxes in keepout.items()
                   for box in boxes if not any(contains(outer, box) for outer in obs.get(layer, [])))
if not keepout:
    fail("the database has no routing obstruction, the keep-out was not found")
elif uncovered:
    fail("keep-out not obstructed in the LEF on %s" % " ".join(uncovered))
else:
    window = keepout[sorted(keepout)[0]][0]
    passed("keep-out %s um obstructed on %s"
           % (" ".join("%.3f" % (v / dbu) for v in window), " ".join(sorted(keepout))))

# Grid shapes on M8 and M9, vias split into their layers
grid = collections.defaultdict(list)
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                grid[box.getTechLayer().getName()].append((net.getName(), rect(box)))
                continue
            x, y = box.getViaXY()
            via = box.getTechVia() or box.getBlockVia()
            for shape in via.getBoxes():
                grid[shape.getTechLayer().getName()].append(
                    (net.getName(), (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())))
pin_shapes = collections.defaultdict(list)
for name, pin in lef_pins.items():
    for layer, box in pin["shapes"]:
        pin_shapes[layer].append((name, placed(box)))
for layer in GRID_LAYERS:
    bare = [(net, box) for net, box in grid.get(layer, [])
            if not any(contains(outer, box) for outer in obs.get(layer, []))
            and not any(contains(outer, box) for owner, outer in pin_shapes.get(layer, []) if owner == net)]
    blocked = [(name, box) for name, box in pin_shapes.get(layer, [])
               if any(overlaps(outer, box) for outer in obs.get(layer, []))]
    if bare:
        fail("%d grid shapes on %s neither obstructed nor pins, such as %s"
             % (len(bare), layer, shape_text([(net, box) for net, box in bare])))
    if blocked:
        fail("%d pin shapes on %s under an obstruction, such as %s" % (len(blocked), layer, shape_text(blocked)))
    if not bare and not blocked:
        passed("%d grid shapes on %s obstructed or pins, no pin obstructed" % (len(grid.get(layer, [])), layer))

# Signal routing must stay below M8, or the abstract misses it. The Python
# binding walks a wire path by path.
high = collections.Counter()
shape_count = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape_count += 1
            layers = ([box.getTechLayer().getName() for box in (piece.shape.getTechVia() or piece.shape.getVia()).getBoxes()]
                      if piece.shape.isVia() else [piece.shape.getTechLayer().getName()])
            for layer in layers:
                if layer in GRID_LAYERS:
                    high[net.getName()] += 1
if shape_count == 0:
    fail("the database holds no signal routing")
elif high:
    fail("%d signal nets routed on M8 or M9, such as %s" % (len(high), " ".join(sorted(high)[:5])))
else:
    passed("no signal routing on M8 or M9 (%d shapes read)" % shape_count)

verdict("check_lef")
