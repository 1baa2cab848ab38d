# ============================================================================
# layout_pictures.py : unit and routing pictures of the block
# ============================================================================
# Run as: $PYTHON_EXE flow/scripts/layout_pictures.py --units JSON --def DEF
#         --platform DIR --out DIR

import argparse
import functools
import glob
import json
import os
import shutil
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as lay
import klayout.tl as tl
import numpy

DIE_PIXELS = 1040
MARGIN     = 12
TITLE      = 36
LEGEND     = 300
FONT       = "DejaVu-Sans"
BOLD       = "DejaVu-Sans-Bold"
MACRO      = "#1f3b73"
KEEPOUT    = "#d62728"

# Upper layers drawn last, so the sparse ones stay visible
ROUTING = [
    ("M2", "#c6dbef", "horizontal"),
    ("M3", "#9ecae1", "vertical"),
    ("M4", "#a1d99b", "horizontal"),
    ("M5", "#f28e2b", "vertical"),
    ("M6", "#d62728", "horizontal"),
    ("M7", "#6a3d9a", "vertical"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--units", required=True, help="cell data written by layout_units.py")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same database")
parser.add_argument("--platform", required=True, help="run-time platform copy, for its LEF files")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

for path in (arguments.units, arguments.def_file):
    if not os.path.isfile(path):
        sys.exit("layout_pictures: %s does not exist" % path)
magick = shutil.which("magick") or shutil.which("convert")
if magick is None:
    sys.exit("layout_pictures: ImageMagick (magick or convert) not found")

with open(arguments.units) as handle:
    data = json.load(handle)

lef = os.path.join(arguments.platform, "lef")
technology = glob.glob(os.path.join(lef, "*tech*.lef"))
if len(technology) != 1:
    sys.exit("layout_pictures: expected one technology LEF in %s, found %d" % (lef, len(technology)))
masters = sorted({macro["master"] for macro in data["macros"]})
lef_files = technology + sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*.lef"))) \
    + [os.path.join(lef, master + ".lef") for master in masters]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit("layout_pictures: %s does not exist" % path)

die = data["die"]
scale = DIE_PIXELS / (die[2] - die[0])
plot_width = DIE_PIXELS + 2 * MARGIN
plot_height = int(round((die[3] - die[1]) * scale)) + 2 * MARGIN
width = plot_width + LEGEND
height = plot_height + TITLE
os.makedirs(arguments.out, exist_ok=True)


def x_pixel(x):
    return MARGIN + (x - die[0]) * scale


def y_pixel(y):
    return TITLE + MARGIN + (die[3] - y) * scale


def quote(text):
    return "'%s'" % text.replace("\\", "\\\\").replace("'", "\\'")


def magick_run(*options):
    result = subprocess.run([magick, "-limit", "thread", "2"] + list(options),
                            check=True, capture_output=True, text=True)
    return result.stdout


@functools.lru_cache(maxsize=None)
def text_width(text, font, size):
    """Ink width of text drawn as the pictures draw it."""
    draw = "font %s font-size %g fill black text 10,%d %s" % (font, size, 2 * size, quote(text))
    return int(magick_run("-size", "%dx%d" % (40 * size, 3 * size), "xc:white", "-draw", draw,
                          "-trim", "-format", "%w", "info:"))


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def outline(box, stroke, stroke_width, fill="none"):
    corners = (x_pixel(box[0]), y_pixel(box[3]), x_pixel(box[2]), y_pixel(box[1]))
    return ["fill %s stroke %s stroke-width %g" % (fill, stroke, stroke_width),
            "rectangle %.1f,%.1f %.1f,%.1f" % corners]


def centred_lines(lines, x, y, size, font, colour, angle=0):
    step = size * 1.25
    commands = ["push graphic-context", "translate %.1f,%.1f" % (x, y), "rotate %d" % angle,
                "font %s" % font, "font-size %g" % size, "stroke none", "fill %s" % colour,
                "text-anchor middle"]
    for number, line in enumerate(lines):
        offset = (number - (len(lines) - 1) / 2) * step + size * 0.35
        commands.append("text 0,%.1f %s" % (offset, quote(line)))
    commands.append("pop graphic-context")
    return commands


def split_name(name, room, size):
    """Lines of a hierarchical name that fit in room pixels, broken at dots."""
    lines = []
    for part in name.split("."):
        if lines and text_width(lines[-1] + "." + part, FONT, size) <= room:
            lines[-1] += "." + part
        else:
            lines.append(part if not lines else "." + part)
    return lines


def macro_labels(backing):
    commands = []
    for macro in data["macros"]:
        box = macro["box"]
        across = (box[2] - box[0]) * scale
        along = (box[3] - box[1]) * scale
        angle = -90 if along > across else 0
        long_side, short_side = max(along, across), min(along, across)
        fits = []
        for size in (13, 12, 11, 10):
            lines = split_name(macro["name"], long_side - 10, size)
            widest = max(text_width(line, FONT, size) for line in lines)
            if widest <= long_side - 10 and len(lines) * size * 1.25 <= short_side - 6:
                fits.append((len(lines), -size, size, lines, widest))
        if not fits:
            sys.exit("layout_pictures: the name of %s does not fit its outline" % macro["name"])
        _, _, size, lines, widest = min(fits)
        x = (x_pixel(box[0]) + x_pixel(box[2])) / 2
        y = (y_pixel(box[1]) + y_pixel(box[3])) / 2
        if backing:
            half_long, half_short = widest / 2 + 4, len(lines) * size * 0.65 + 2
            half_x, half_y = (half_short, half_long) if angle else (half_long, half_short)
            commands += ["fill white stroke none",
                         "rectangle %.1f,%.1f %.1f,%.1f" % (x - half_x, y - half_y, x + half_x, y + half_y)]
        commands += centred_lines(lines, x, y, size, FONT, MACRO, angle)
    return commands


def floorplan(macro_fill, backing):
    commands = []
    for macro in data["macros"]:
        commands += outline(macro["box"], MACRO, 2, macro_fill)
    commands += macro_labels(backing)
    for box in data["keepouts"]:
        commands += outline(box, KEEPOUT, 2.5)
        lines = ["Monitor", "keep-out", "%g x %g um" % (box[2] - box[0], box[3] - box[1])]
        x = (x_pixel(box[0]) + x_pixel(box[2])) / 2
        y = (y_pixel(box[1]) + y_pixel(box[3])) / 2
        if backing:
            commands += ["fill white stroke none",
                         "rectangle %.1f,%.1f %.1f,%.1f" % (x - 34, y - 22, x + 34, y + 22)]
        commands += centred_lines(lines, x, y, 11, BOLD, KEEPOUT)
    commands += outline(die, "black", 1)
    return commands


def legend(title, entries, notes):
    """Entries are (colour, style, text, count); style is fill or frame."""
    left = plot_width + 8
    commands = ["stroke none fill black font %s font-size 14" % BOLD, "text-anchor start",
                "text %d,%d %s" % (left, TITLE + MARGIN + 14, quote(title)), "font %s font-size 12" % FONT]
    y = TITLE + MARGIN + 40
    for colour, style, text, count in entries:
        if style == "fill":
            commands.append("fill %s stroke #555555 stroke-width 0.5" % colour)
        else:
            commands.append("fill none stroke %s stroke-width 2" % colour)
        commands.append("rectangle %d,%d %d,%d" % (left, y - 11, left + 16, y + 1))
        commands += ["stroke none fill black text-anchor start",
                     "text %d,%d %s" % (left + 24, y, quote(text))]
        if count is not None:
            commands += ["text-anchor end", "text %d,%d '%s'" % (width - 10, y, "{:,}".format(count))]
        y += 21
    y += 8
    commands += ["text-anchor start", "fill #333333 font-size 11"]
    for line in notes:
        commands.append("text %d,%d %s" % (left, y, quote(line)))
        y += 15
    return commands


def compose(base, commands, title, path):
    header = ["stroke none fill black font %s font-size 16 text-anchor start" % BOLD,
              "text %d,24 %s" % (MARGIN, quote(title))]
    magick_run("-size", "%dx%d" % (width, height), "xc:white", base, "-geometry", "+0+%d" % TITLE,
               "-composite", "-draw", "\n".join(header + commands),
               "-set", "comment", "written by flow/scripts/layout_pictures.py",
               "-define", "png:exclude-chunks=date,time", path)
    print("layout_pictures: %s, %d x %d pixels" % (path, width, height))


workspace = tempfile.TemporaryDirectory(prefix="layout_pictures_")

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Each pixel takes the group with the most cell area in it, and taps, decap
# and fill only where no other cell reaches. Drawn shape by shape, the
# decap between the gates washes every unit out at this scale.
groups = data["groups"]
cover = numpy.zeros((len(groups), plot_height, plot_width), dtype=numpy.float32)
for number, group in enumerate(groups):
    if not group["boxes"]:
        continue
    boxes = numpy.array(group["boxes"], dtype=numpy.float64)
    left, right = x_pixel(boxes[:, 0]), x_pixel(boxes[:, 2])
    top, bottom = y_pixel(boxes[:, 3]) - TITLE, y_pixel(boxes[:, 1]) - TITLE
    first_x, first_y = numpy.floor(left).astype(int), numpy.floor(top).astype(int)
    span_x = int(numpy.max(numpy.ceil(right) - first_x))
    span_y = int(numpy.max(numpy.ceil(bottom) - first_y))
    for step_y in range(span_y):
        row = first_y + step_y
        overlap_y = numpy.clip(numpy.minimum(bottom, row + 1) - numpy.maximum(top, row), 0, None)
        for step_x in range(span_x):
            column = first_x + step_x
            overlap_x = numpy.clip(numpy.minimum(right, column + 1) - numpy.maximum(left, column), 0, None)
            numpy.add.at(cover[number], (row, column), overlap_x * overlap_y)

physical = [number for number, group in enumerate(groups) if group["key"] == "physical"]
logic = [number for number in range(len(groups)) if number not in physical]
palette = numpy.array([[int(group["colour"][i:i + 2], 16) for i in (1, 3, 5)] for group in groups]
                      + [[255, 255, 255]], dtype=numpy.uint8)
winner = numpy.array(logic)[numpy.argmax(cover[logic], axis=0)]
winner[cover[logic].sum(axis=0) == 0] = physical[0]
winner[cover.sum(axis=0) == 0] = len(groups)

base = os.path.join(workspace.name, "units.ppm")
with open(base, "wb") as handle:
    handle.write(b"P6 %d %d 255\n" % (plot_width, plot_height))
    handle.write(palette[winner].tobytes())
entries = [(group["colour"], "fill", group["title"], len(group["boxes"])) for group in data["groups"]]
entries += [(MACRO, "frame", "SRAM macro (%d)" % len(data["macros"]), None),
            (KEEPOUT, "frame", "Monitor keep-out", None)]
notes = ["Each pixel (%.2f um) shows the group with" % (1 / scale),
         "the most cell area in it.",
         "Cells without a unit name (most gates and",
         "repair buffers) take the unit of their",
         "neighbours over signal nets, by majority."]
compose(base, floorplan("#dde3ec", False) + legend("Placed cells by unit", entries, notes),
        "%s: placed cells by unit, final database" % data["design"],
        os.path.join(arguments.out, "layout.png"))

# ----------------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------------

# Special nets are not read, so the supply grid on M1 to M9 stays out, and
# the instances are dropped after reading, which leaves the signal wires.
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_routing = True
for setting in ("special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
                "cell_outlines", "placement_blockages", "regions", "labels", "lef_labels", "fills"):
    setattr(config, "produce_" + setting, False)
# The reader warns for every layer and purpose that is left out on purpose,
# so warnings are off while it runs. A missing wiring layer fails below.
routed = kdb.Layout()
tl.Logger.set_verbosity(-1)
routed.read(arguments.def_file, options)
tl.Logger.set_verbosity(0)
wiring = routed.cell(data["design"])
wiring.clear_insts()
for cell in routed.top_cells():
    if cell.cell_index() != wiring.cell_index():
        routed.prune_cell(cell.cell_index(), -1)

by_name = {routed.get_info(index).name: index for index in routed.layer_indexes()}
missing = [name for name, _, _ in ROUTING if name not in by_name or wiring.shapes(by_name[name]).is_empty()]
if missing:
    sys.exit("layout_pictures: no wiring on %s in %s" % (", ".join(missing), arguments.def_file))
for name, _, _ in ROUTING:
    print("layout_pictures: %s %d wire shapes" % (name, wiring.shapes(by_name[name]).size()))

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("drawing-workers", "2"), ("text-visible", "false")):
    view.set_config(key, value)
view.show_layout(routed, False)
view.clear_layers()
for name, colour, _ in ROUTING:
    info = routed.get_info(by_name[name])
    node = lay.LayerProperties()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = MARGIN / scale
target = kdb.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
base = os.path.join(workspace.name, "routed.png")
view.save_image_with_options(base, plot_width, plot_height, 0, 2, 0, target, False)
entries = [(colour, "fill", "%s, %s" % (name, direction), None) for name, colour, direction in ROUTING]
entries += [(MACRO, "frame", "SRAM macro (%d)" % len(data["macros"]), None),
            (KEEPOUT, "frame", "Monitor keep-out", None)]
notes = ["Signal nets only. The supply grid",
         "(M1 to M9) and vias are not drawn."]
compose(base, floorplan("none", True) + legend("Signal routing", entries, notes),
        "%s: signal routing M2 to M7, final database" % data["design"],
        os.path.join(arguments.out, "layout_routed.png"))
