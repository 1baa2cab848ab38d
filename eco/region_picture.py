# ============================================================================
# region_picture.py : picture of the ECO region of a release
# ============================================================================

# Run as: openroad -python -exit eco/region_picture.py -- --odb routed.odb
#         --new-cells new_cells.txt --nets route_nets.txt --out region.png
#         [--prefix eco11_ --title TEXT --nets-label TEXT --base-label TEXT]

import argparse
import os
import shutil
import subprocess
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
for option in ("odb", "new-cells", "nets", "out"):
    parser.add_argument("--" + option, required=True)
parser.add_argument("--margin", type=float, default=12.0, help="um around the new logic cells")
parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
parser.add_argument("--title", default="Release 1.1 ECO region")
parser.add_argument("--nets-label", default="routed again")
parser.add_argument("--base-label", default="1.0 cell", help="legend of the base release's cells")
parser.add_argument("--prefix", default="eco11_")
arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

magick = shutil.which("magick") or shutil.which("convert")
if magick is None:
    sys.exit("region_picture.py: ImageMagick (magick or convert) not found")


def read_names(path):
    with open(path) as source:
        return [line.split()[0] for line in source if line.strip() and not line.startswith("#")]


db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
new_names = set(read_names(arguments.new_cells))
net_names = set(read_names(arguments.nets))
if not new_names or not net_names:
    sys.exit("region_picture.py: empty list of new cells or nets")

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# The scan buffers lie along the chain connections across the die, so the
# region is drawn around the other new cells, which stand by the anchor unit.
scan_prefix = arguments.prefix + "scan"
logic = [block.findInst(name) for name in new_names if not name.startswith(scan_prefix)]
if any(inst is None for inst in logic):
    sys.exit("region_picture.py: a new cell is missing from the database")
margin = arguments.margin * dbu
die = block.getDieArea()
x_min = max(die.xMin(), min(inst.getBBox().xMin() for inst in logic) - margin)
y_min = max(die.yMin(), min(inst.getBBox().yMin() for inst in logic) - margin)
x_max = min(die.xMax(), max(inst.getBBox().xMax() for inst in logic) + margin)
y_max = min(die.yMax(), max(inst.getBBox().yMax() for inst in logic) + margin)
scale = arguments.scale / dbu
width = int((x_max - x_min) * scale) + 1
height = int((y_max - y_min) * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, outline=None):
    left = max(0, int((box[0] - x_min) * scale))
    right = min(width, int((box[2] - x_min) * scale) + 1)
    top = max(0, int((y_max - box[3]) * scale))
    bottom = min(height, int((y_max - box[1]) * scale) + 1)
    if left >= right or top >= bottom:
        return
    image[top:bottom, left:right] = colour
    if outline is not None:
        image[top, left:right] = image[bottom - 1, left:right] = outline
        image[top:bottom, left] = image[top:bottom, right - 1] = outline


COLOURS = {
    arguments.base_label: (200, 200, 200),
    "fill": (238, 238, 238),
    "macro": (31, 59, 115),
    "new cell": (214, 39, 40),
    "scan buffer": (255, 127, 14),
    arguments.nets_label: (31, 119, 180),
}

# ----------------------------------------------------------------------------
# Cells, the wiring of the nets routed again, then the new cells
# ----------------------------------------------------------------------------

counts = {"new cell": 0, "scan buffer": 0}
new_rects = []
for inst in block.getInsts():
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if rect[2] < x_min or rect[0] > x_max or rect[3] < y_min or rect[1] > y_max:
        continue
    master = inst.getMaster()
    if master.isBlock():
        fill(rect, COLOURS["macro"])
    elif inst.getName() in new_names:
        kind = "scan buffer" if inst.getName().startswith(scan_prefix) else "new cell"
        counts[kind] += 1
        new_rects.append((rect, kind))
    elif master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        fill(rect, COLOURS["fill"])
    else:
        fill(rect, COLOURS[arguments.base_label], (150, 150, 150))

routed_shapes = 0
for name in net_names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            fill((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), COLOURS[arguments.nets_label])
            routed_shapes += 1

# New cells last, over the wiring
for rect, kind in new_rects:
    fill(rect, COLOURS[kind], (80, 0, 0))

# ----------------------------------------------------------------------------
# Output with legend
# ----------------------------------------------------------------------------

raw = arguments.out + ".ppm"
with open(raw, "wb") as out:
    out.write(b"P6 %d %d 255\n" % (width, height))
    out.write(image.tobytes())
legend = []
for index, (label, colour) in enumerate(COLOURS.items()):
    y = 60 + 26 * index
    legend += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle {width + 20},{y} {width + 40},{y + 16}",
               "-fill", "black", "-annotate", f"+{width + 50}+{y - 2}", label]
span = f"x {x_min / dbu:.1f} to {x_max / dbu:.1f} um, y {y_min / dbu:.1f} to {y_max / dbu:.1f} um"
subprocess.run([magick, raw, "-font", "DejaVu-Sans", "-background", "white", "-gravity", "northwest", "-extent", f"{width + 230}x{height + 40}",
                "-pointsize", "16", "-fill", "black", "-annotate", f"+20+{height + 12}",
                f"{arguments.title}: {span}", *legend, arguments.out], check=True)
os.remove(raw)
print(f"region_picture.py: {counts['new cell']} new cells and {counts['scan buffer']} scan buffers in the region, "
      f"{routed_shapes} shapes of {len(net_names)} nets ({arguments.nets_label}), {arguments.out}")
