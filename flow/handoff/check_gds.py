# ============================================================================
# check_gds.py : GDS view against the final DEF and LEF
# ============================================================================

# Run as: $PYTHON_EXE flow/handoff/check_gds.py --gds FILE --def FILE --lef FILE
#         --manifest FILE --cells LEF... --layers LYT [--database-folder DIR]

import argparse
import collections
import hashlib
import json
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from verdict import fail, note, passed, verdict  # noqa: E402

VIEW          = "gds/hameln_rlt.gds"
NAME_PROPERTY = 1
SHOWN         = 5

# A DEF orientation is the GDS reference's quarter turns after an optional
# mirror about x (N r0, W r90, S r180, E r270, FS m0, FW m45, FN m90, FE
# m135). The reference's origin is the DEF location less the lower-left corner
# of the master's LEF outline under that transformation. r16 holds N, S, FS
# and FN, and every one of its components matched so.
ORIENTATIONS  = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                 "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
GDS_NAMES     = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]

PLACEMENTS         = ("PLACED", "FIXED", "COVER")
COMPONENT_OPTIONS  = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "HALO", "ROUTEHALO",
                      "PROPERTY", "MASKSHIFT")
PIN_OPTIONS        = ("NET", "DIRECTION", "USE")
SKIPPED_SECTIONS   = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS",
                      "NETS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS",
                      "COMPONENTMASKSHIFT")
SKIPPED_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "ROW", "TRACKS", "GCELLGRID",
                      "HISTORY")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def microns(value, units):
    return ("%.4f" % (value / units)).rstrip("0").rstrip(".")


def point(x, y, units):
    return "(%s, %s)" % (microns(x, units), microns(y, units))


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def area(box, units):
    return "%s to %s um" % (point(box.left, box.bottom, units), point(box.right, box.top, units))


def listed(items):
    return "; ".join(items[:SHOWN]) + (" ..." if len(items) > SHOWN else "")


# ----------------------------------------------------------------------------
# LEF sizes and vias
# ----------------------------------------------------------------------------

def read_cells(paths):
    macros = {}
    vias = set()
    for path in paths:
        name = macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        name = words[1]
                        macro = {"size": None, "origin": (0.0, 0.0), "class": None}
                    elif words[0] == "VIA" and len(words) >= 2:
                        vias.add(words[1])
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words == ["END", name]:
                    if macro["size"] is None:
                        raise ValueError("%s: MACRO %s has no SIZE" % (path, name))
                    if name in macros and macros[name] != macro:
                        raise ValueError("%s: MACRO %s differs from an earlier LEF" % (path, name))
                    macros[name] = macro
                    macro = None
        if macro is not None:
            raise ValueError("%s ends inside MACRO %s" % (path, name))
    return macros, vias


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def expect(words, index, keyword, where):
    if index >= len(words) or words[index] != keyword:
        raise ValueError("%s: %s expected at word %d" % (where, keyword, index + 1))


def location(words, index, where):
    expect(words, index, "(", where)
    expect(words, index + 3, ")", where)
    return int(words[index + 1]), int(words[index + 2])


def component(words, where):
    if words[0] != "-" or len(words) < 4:
        raise ValueError("%s: unread component" % where)
    place = None
    index = 3
    while words[index] != ";":
        expect(words, index, "+", where)
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            x, y = location(words, index + 2, where)
            orientation = words[index + 6]
            if orientation not in ORIENTATIONS:
                raise ValueError("%s: orientation %s" % (where, orientation))
            place = (x, y, orientation)
            index += 7
        elif keyword == "UNPLACED" or keyword in COMPONENT_OPTIONS:
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
        else:
            raise ValueError("%s: unread component option %s" % (where, keyword))
    return unescape(words[1]), {"master": words[2], "place": place}


def pin(words, where):
    if words[0] != "-" or len(words) < 3:
        raise ValueError("%s: unread pin" % where)
    use = "SIGNAL"
    ports = []
    index = 2
    while words[index] != ";":
        expect(words, index, "+", where)
        keyword = words[index + 1]
        index += 2
        if keyword == "PORT" or (keyword in ("LAYER",) + PLACEMENTS and not ports):
            ports.append({"shapes": [], "place": None})
        if keyword == "PORT":
            continue
        if keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, high = location(words, index, where), location(words, index + 4, where)
            ports[-1]["shapes"].append((layer, low + high))
            index += 8
        elif keyword in PLACEMENTS:
            x, y = location(words, index, where)
            if words[index + 4] not in ORIENTATIONS:
                raise ValueError("%s: orientation %s" % (where, words[index + 4]))
            ports[-1]["place"] = (x, y, words[index + 4])
            index += 5
        elif keyword == "SPECIAL":
            pass
        elif keyword in PIN_OPTIONS:
            if keyword == "USE":
                use = words[index]
            index += 1
        else:
            raise ValueError("%s: unread pin option %s" % (where, keyword))
    return unescape(words[1]), {"use": use, "ports": ports}


# Only the header, VIAS, COMPONENTS and PINS are read. The other sections
# are skipped whole, and any other statement fails the check.
def read_def(path):
    design = {"name": None, "units": None, "die": None, "vias": set(), "components": {}, "pins": {}}
    counts = {}
    section = None
    text = []
    start = 0
    finished = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section in SKIPPED_SECTIONS:
                if line.startswith("END " + section):
                    section = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not section and stripped == "END DESIGN":
                finished = True
                continue
            if section and stripped == "END " + section:
                if counts[section] != len(design[section.lower()]):
                    raise ValueError("%s: %s gives %d entries, %d read"
                                     % (path, section, counts[section], len(design[section.lower()])))
                section = None
                continue
            if not text:
                start = line_number
            text.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(text).replace(";", " ; ").split()
            text = []
            where = "%s:%d" % (path, start)
            if section == "VIAS":
                design["vias"].add(words[1])
            elif section == "COMPONENTS":
                name, entry = component(words, where)
                if name in design["components"]:
                    raise ValueError("%s: component %s given twice" % (where, name))
                design["components"][name] = entry
            elif section == "PINS":
                name, entry = pin(words, where)
                design["pins"][name] = entry
            elif words[0] in ("VIAS", "COMPONENTS", "PINS"):
                section = words[0]
                counts[section] = int(words[1])
            elif words[0] in SKIPPED_SECTIONS:
                section = words[0]
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA" and len(words) == 10:
                design["die"] = location(words, 1, where) + location(words, 5, where)
            elif words[0] in SKIPPED_STATEMENTS:
                pass
            else:
                raise ValueError("%s: unread statement %s" % (where, " ".join(words[:4])))
    if text or section or not finished:
        raise ValueError("%s ends before END DESIGN" % path)
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise ValueError("%s has no %s" % (path, key.upper()))
    return design


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

# The map is the one that the flow's merge gave the DEF reader.
def read_layers(path):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        raise ValueError("%s has no LEF/DEF layer map" % path)
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", block.group(1))}
    if "DIEAREA" not in layers:
        raise ValueError("%s maps no DIEAREA layer" % path)
    return layers


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--manifest", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--database-folder", help="where the manifest's database folder is now")
arguments = parser.parse_args()

print("      GDS      %s" % arguments.gds)
print("      DEF      %s" % arguments.def_file)
print("      LEF      %s" % arguments.lef)
try:
    layout = kdb.Layout()
    layout.read(arguments.gds)
    design = read_def(arguments.def_file)
    masters, vias = read_cells(arguments.cells)
    abstract = read_cells([arguments.lef])[0]
    layers = read_layers(arguments.layers)
except (OSError, RuntimeError, ValueError, IndexError) as error:
    fail("inputs not read: %s" % error)
    verdict("check_gds")

units = design["units"]
scale = round(1 / (layout.dbu * units))
if scale < 1 or abs(scale * layout.dbu * units - 1) > 1e-9:
    fail("GDS unit %g um is no fraction of the DEF unit 1/%d um" % (layout.dbu, units))
    verdict("check_gds")
grid = scale * units


def to_gds(value):
    exact = value * grid
    if abs(exact - round(exact)) > 1e-6:
        raise ValueError("%g um is off the GDS grid" % value)
    return round(exact)


# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------

top_name = design["name"]
tops = layout.top_cells()
names = sorted(cell.name for cell in tops)
if names == [top_name]:
    passed("one top cell, %s" % top_name)
else:
    fail("top cells %s, only %s wanted" % (" ".join(names) or "none", top_name))
if len(tops) == 1:
    top = tops[0]
elif top_name in names:
    top = layout.cell(top_name)
else:
    verdict("check_gds")

# ----------------------------------------------------------------------------
# Extent
# ----------------------------------------------------------------------------

# No tolerance. The merge writes the die as one box on the DIEAREA layer, the
# DEF's 1 nm grid is a whole number of GDS units, and pins end on the die
# edge, so the outline, the bounding box and the LEF SIZE must agree exactly.
die = kdb.Box(*[value * scale for value in design["die"]])
outline_layer = layout.find_layer(*layers["DIEAREA"])
outlines = [shape.bbox() for shape in top.shapes(outline_layer).each()] if outline_layer is not None else []
size = abstract.get(top_name, {}).get("size")
origin = abstract.get(top_name, {}).get("origin")
lef_box = None
if size:
    lef_box = kdb.Box(-to_gds(origin[0]), -to_gds(origin[1]),
                      to_gds(size[0]) - to_gds(origin[0]), to_gds(size[1]) - to_gds(origin[1]))
if outlines != [die]:
    fail("extent: DIEAREA layer %d/%d holds %s, DEF die %s"
         % (*layers["DIEAREA"], "; ".join(area(box, grid) for box in outlines) or "nothing", area(die, grid)))
if top.bbox() != die:
    fail("extent: top cell %s, DEF die %s" % (area(top.bbox(), grid), area(die, grid)))
if lef_box != die:
    fail("extent: LEF view MACRO %s %s, DEF die %s"
         % (top_name, area(lef_box, grid) if lef_box else "without SIZE", area(die, grid)))
if outlines == [die] and top.bbox() == die and lef_box == die:
    passed("extent %s x %s um, as the DEF die, the DIEAREA box and the LEF SIZE"
           % (microns(die.width(), grid), microns(die.height(), grid)))

# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------

# A component reference is one to a LEF or DEF master, named by the merge in
# property 1. Every other reference must be a via of the DEF or the LEFs.
components = design["components"]
master_names = set(masters) | {entry["master"] for entry in components.values()}
via_cells = {"VIA_" + name for name in vias | design["vias"]}
cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
references = collections.defaultdict(list)
unnamed = []
odd = []
strangers = collections.Counter()
via_count = collections.Counter()
for instance in top.each_inst():
    array = instance.cell_inst
    cell = cell_names[array.cell_index]
    if cell in via_cells:
        via_count[cell] += array.size()
        continue
    if cell not in master_names:
        strangers[cell] += array.size()
        continue
    trans = array.trans
    found = (cell, trans.rot, (trans.disp.x, trans.disp.y))
    name = instance.property(NAME_PROPERTY)
    if array.is_complex() or array.is_regular_array():
        odd.append("%s %s %s" % (name, cell, array))
    elif name is None:
        unnamed.append(found)
    else:
        references[str(name)].append(found)

print("      %d via references of %d via cells" % (sum(via_count.values()), len(via_count)))
if strangers:
    fail("%d references to cells that are neither masters nor vias: %s"
         % (sum(strangers.values()), listed(["%s %d" % item for item in sorted(strangers.items())])))
if odd:
    fail("%d component references are arrays or magnified: %s" % (len(odd), listed(odd)))

outlines_by_master = {}
unsized = set()


def placed_origin(master, x, y, orientation):
    rotation, mirror = ORIENTATIONS[orientation]
    key = (master, orientation)
    if key not in outlines_by_master:
        macro = masters[master]
        width, height = to_gds(macro["size"][0]), to_gds(macro["size"][1])
        left, bottom = -to_gds(macro["origin"][0]), -to_gds(macro["origin"][1])
        outlines_by_master[key] = kdb.Trans(rotation, mirror, 0, 0) * kdb.Box(left, bottom, left + width,
                                                                               bottom + height)
    outline = outlines_by_master[key]
    return rotation + 4 * mirror, (x * scale - outline.left, y * scale - outline.bottom)


findings = collections.defaultdict(list)
orientation_count = collections.Counter()
for name in sorted(components):
    entry = components[name]
    master = entry["master"]
    found = references.pop(name, [])
    if entry["place"] is None:
        findings["components unplaced in the DEF"].append("%s (%s)" % (name, master))
        references[name] = found
        continue
    x, y, orientation = entry["place"]
    if master not in masters:
        unsized.add(master)
        continue
    code, origin = placed_origin(master, x, y, orientation)
    wanted = (master, code, origin)
    if not found:
        findings["components missing from the GDS"].append("%s (%s)" % (name, master))
        continue
    if wanted in found:
        found.remove(wanted)
        orientation_count[orientation] += 1
    else:
        cell, rotation, where = found.pop(0)
        if cell != master:
            findings["references to the wrong master"].append("%s %s, DEF %s" % (name, cell, master))
        elif rotation != code:
            findings["references reoriented"].append(
                "%s %s, DEF %s (%s)" % (name, GDS_NAMES[rotation], orientation, GDS_NAMES[code]))
        else:
            findings["references moved"].append(
                "%s %s at %s um, DEF %s um" % (name, master, point(*where, grid), point(*origin, grid)))
    references[name] = found
for name, found in sorted(references.items()):
    findings["references left over"] += ["%s %s at %s um" % (name, cell, point(*where, grid))
                                         for cell, _, where in found]
findings["references left over"] += ["unnamed %s at %s um" % (cell, point(*where, grid))
                                     for cell, _, where in unnamed]

if unsized:
    fail("DEF masters without a LEF SIZE: %s" % " ".join(sorted(unsized)))
for kind, items in findings.items():
    if items:
        fail("%d %s: %s" % (len(items), kind, listed(items)))
if not unsized and not any(findings.values()):
    passed("%d components, each one reference of its master, orientation and origin (%s)"
           % (len(components), ", ".join("%s %d" % item for item in sorted(orientation_count.items()))))

# Masters without layout
used = {entry["master"] for entry in components.values()}
empty = sorted(name for name in used if layout.cell(name) is not None and layout.cell(name).is_empty())
blocks = [name for name in empty if masters.get(name, {}).get("class") == "BLOCK"]
if blocks:
    note("CLASS BLOCK masters merged as empty cells, their layout is not in the view: %s" % " ".join(blocks))
if set(empty) - set(blocks):
    fail("masters without layout in the GDS: %s" % " ".join(sorted(set(empty) - set(blocks))))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

labels = collections.defaultdict(list)
pin_boxes = collections.defaultdict(set)
texts = any(True for index in layout.layer_indexes() for _ in top.shapes(index).each(kdb.Shapes.STexts))
for layer in {name.split(".")[0] for name in layers if name.endswith(".LABEL")}:
    label_index = layout.find_layer(*layers[layer + ".LABEL"])
    pin_index = layout.find_layer(*layers[layer + ".PIN"]) if layer + ".PIN" in layers else None
    if label_index is not None:
        for shape in top.shapes(label_index).each(kdb.Shapes.STexts):
            labels[(layer, shape.text.string)].append(kdb.Point(shape.text.x, shape.text.y))
    if pin_index is not None:
        for shape in top.shapes(pin_index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                pin_boxes[layer].add(shape.bbox())

if not texts:
    note("the GDS carries no text labels, so no pin is checked")
else:
    pins = design["pins"]
    wrong = collections.defaultdict(list)
    labelled = collections.Counter()
    uses = collections.Counter()
    for name, entry in sorted(pins.items()):
        shapes = []
        for port in entry["ports"]:
            if port["place"] is None:
                wrong["unplaced in the DEF"].append(name)
                continue
            x, y, orientation = port["place"]
            trans = kdb.Trans(*ORIENTATIONS[orientation], x * scale, y * scale)
            shapes += [(layer, trans * kdb.Box(*[value * scale for value in box]))
                       for layer, box in port["shapes"]]
        if not shapes:
            wrong["without shapes"].append(name)
            continue
        unmapped = sorted({layer for layer, _ in shapes if layer + ".LABEL" not in layers})
        if unmapped:
            wrong["on layers without a label layer"].append("%s %s" % (name, "/".join(unmapped)))
            continue
        points = [(layer, spot) for layer, _ in shapes for spot in labels.get((layer, name), [])]
        over = [layer for layer, spot in points if any(shape_layer == layer and box.contains(spot)
                                                        for shape_layer, box in shapes)]
        if not points:
            wrong["without a label"].append(name)
        elif not over:
            spot = points[0][1]
            wrong["labelled off their pin shapes"].append("%s at %s um" % (name, point(spot.x, spot.y, grid)))
        else:
            labelled[over[0]] += 1
            uses["supply" if entry["use"] in ("POWER", "GROUND") else "signal"] += 1
        bare = ["%s %s" % (layer, box) for layer, box in shapes if box not in pin_boxes[layer]]
        if bare:
            wrong["without their pin shapes on the PIN layer"].append("%s %s" % (name, bare[0]))
    stray = sorted({text for (layer, text) in labels if text not in pins})
    for kind, items in sorted(wrong.items()):
        fail("%d pins %s: %s" % (len(items), kind, listed(items)))
    if stray:
        fail("%d labels name no DEF pin: %s" % (len(stray), listed(stray)))
    if not wrong and not stray:
        passed("%d signal and %d supply pins labelled over their pin shapes (%s), shapes on the PIN layers"
               % (uses["signal"], uses["supply"],
                  ", ".join("%s %d" % item for item in sorted(labelled.items()))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

try:
    with open(arguments.manifest) as handle:
        manifest = json.load(handle)
    entry = [view for view in manifest["views"] if view["view"] == VIEW]
    if len(entry) != 1:
        raise ValueError("%d entries for %s" % (len(entry), VIEW))
    source = entry[0]["source"]
    database = manifest["database"]["path"]
    folder = arguments.database_folder or os.path.dirname(database)
    source_read = source
    if os.path.dirname(source) == os.path.dirname(database):
        source_read = os.path.join(folder, os.path.basename(source))
    database_read = os.path.join(folder, os.path.basename(database))
    view_sum = sha256(arguments.gds)
    source_sum = sha256(source_read)
    database_sum = sha256(database_read)
except (OSError, KeyError, TypeError, ValueError) as error:
    fail("manifest %s not read: %s" % (arguments.manifest, error))
    verdict("check_gds")

print("      manifest source %s, read as %s" % (source, source_read))
if database_sum != manifest["database"]["sha256"]:
    fail("sha256 of %s is %s, the manifest's database %s" % (database_read, database_sum[:16],
                                                             manifest["database"]["sha256"][:16]))
if view_sum != entry[0]["sha256"]:
    fail("sha256 of the view is %s, the manifest gives %s" % (view_sum[:16], entry[0]["sha256"][:16]))
if view_sum != source_sum:
    fail("sha256 of the view is %s, its source %s" % (view_sum[:16], source_sum[:16]))
if view_sum == entry[0]["sha256"] == source_sum and database_sum == manifest["database"]["sha256"]:
    passed("sha256 %s... as the manifest and the source, database as the manifest's" % view_sum[:16])

verdict("check_gds")
