# ============================================================================
# power_density.py : power and power density by unit
# ============================================================================

# Run as: openroad -python -exit scripts/power_density.py -- --power TSV
#         --odb FILE --out DIR [--run NAME]

import argparse
import collections
import math
import os
import re
import struct
import sys
import zlib

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_report import plain_name, read_instance_power  # noqa: E402

WINDOW_UM  = 20
HOT_COUNT  = 5
PIXELS_UM  = 4
CLOCK_TYPE = "CLOCK"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def stop_if_failed():
    if failures:
        print("power_density: %d checks failed" % len(failures))
        sys.exit(1)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def family_of(name):
    return re.sub(r"\[.*", "", name)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--run", default="", help="run name for the table heading")
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

for path in (arguments.power, arguments.odb):
    if not os.path.isfile(path):
        fail("%s does not exist" % path)
stop_if_failed()

power_of, unit, columns, errors = read_instance_power(arguments.power)
for error in errors:
    fail(error)
if columns and unit != "mW":
    fail("power column '%s' of %s carries no unit" % (columns[1], arguments.power))
stop_if_failed()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

keepout = None
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        keepout = tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if keepout is None:
    fail("no keep-out blockage in %s" % arguments.odb)

instances = {plain_name(inst.getName()): inst for inst in block.getInsts()}
missing = [name for name in power_of if name not in instances]
if missing:
    fail("%d report instances not in %s, such as %s" % (len(missing), arguments.odb, missing[:3]))
stop_if_failed()

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Macros, physical cells (no signal connection), the clock network (every
# cell upstream of a clock pin, clock gates included, and load cells hung on
# its nets), registers (the other clocked cells) and logic (the rest).
kind = {}
clock_nets = set()
pending = []
for name, inst in instances.items():
    master = inst.getMaster()
    if master.isBlock():
        kind[name] = "macro"
    elif not any(iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")
                 for iterm in inst.getITerms()):
        kind[name] = "physical"
    elif any(mterm.getSigType() == CLOCK_TYPE for mterm in master.getMTerms()):
        kind[name] = "register"
    else:
        continue
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == CLOCK_TYPE and iterm.getNet() is not None:
            pending.append(iterm.getNet())


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def signal_inputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def signal_outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


while pending:
    net = pending.pop()
    if net.getName() in clock_nets:
        continue
    clock_nets.add(net.getName())
    driver = driver_of(net)
    if driver is None:
        continue
    name = plain_name(driver.getName())
    if kind.get(name) == "macro":
        continue
    kind[name] = "clock"
    for inner in driver.getITerms():
        if inner.isInputSignal() and inner.getNet() is not None:
            if inner.getMTerm().getSigType() == CLOCK_TYPE or len(signal_inputs(driver)) == 1:
                pending.append(inner.getNet())

for name, inst in instances.items():
    if name in kind:
        continue
    inputs = signal_inputs(inst)
    outputs = signal_outputs(inst)
    if inputs and all(net.getName() in clock_nets for net in inputs) \
            and all(net.getName() in clock_nets for net in outputs):
        kind[name] = "clock"
    else:
        kind[name] = "logic"

# ----------------------------------------------------------------------------
# Unit assignment
# ----------------------------------------------------------------------------

# Registers and macros belong to the unit of their RTL name. A clock cell's
# power is shared among the units of the registers and macros below it, in
# proportion to their number. A logic cell's power follows the registers
# and macros that its outputs reach first, through other logic, shared in
# the same way. Logic that reaches none is unassigned.
UNASSIGNED = "unassigned logic"
SHARED_CLOCK = "clock tree"
PHYSICAL = "tap, decap and fill"

share_of = {}
for name in instances:
    if kind[name] in ("register", "macro"):
        share_of[name] = {unit_of(name): 1.0}

below = collections.defaultdict(collections.Counter)
for name, inst in instances.items():
    if kind[name] not in ("register", "macro"):
        continue
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != CLOCK_TYPE or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        below[("net", net.getName())][unit_of(name)] += 1
        seen = set()
        driver = driver_of(net)
        while driver is not None and kind.get(plain_name(driver.getName())) == "clock":
            driver_name = plain_name(driver.getName())
            if driver_name in seen:
                break
            seen.add(driver_name)
            below[("cell", driver_name)][unit_of(name)] += 1
            inputs = [i.getNet() for i in driver.getITerms() if i.isInputSignal() and i.getNet() is not None
                      and i.getNet().getName() in clock_nets]
            driver = driver_of(inputs[0]) if inputs else None

for name, inst in instances.items():
    if kind[name] != "clock":
        continue
    counts = below.get(("cell", name))
    if not counts:
        counts = collections.Counter()
        for net in signal_inputs(inst):
            counts.update(below.get(("net", net.getName()), {}))
            driver = driver_of(net)
            if not counts and driver is not None:
                counts.update(below.get(("cell", plain_name(driver.getName())), {}))
    total = sum(counts.values())
    share_of[name] = {unit: count / total for unit, count in counts.items()} if total else {SHARED_CLOCK: 1.0}

# Logic in reverse topological order, without recursion
for start, inst in instances.items():
    if kind[start] != "logic" or start in share_of:
        continue
    stack = [(start, inst, False)]
    on_stack = {start}
    while stack:
        name, cell, expanded = stack.pop()
        sinks = []
        for net in signal_outputs(cell):
            for iterm in net.getITerms():
                if iterm.isInputSignal():
                    sinks.append(iterm.getInst())
        if not expanded:
            stack.append((name, cell, True))
            for sink in sinks:
                sink_name = plain_name(sink.getName())
                if kind[sink_name] == "logic" and sink_name not in share_of and sink_name not in on_stack:
                    on_stack.add(sink_name)
                    stack.append((sink_name, sink, False))
            continue
        mix = collections.Counter()
        for sink in sinks:
            for unit, part in share_of.get(plain_name(sink.getName()), {}).items():
                if unit not in (UNASSIGNED, SHARED_CLOCK):
                    mix[unit] += part
        total = sum(mix.values())
        share_of[name] = {unit: part / total for unit, part in mix.items()} if total else {UNASSIGNED: 1.0}
        on_stack.discard(name)

for name in instances:
    if kind[name] == "physical":
        share_of[name] = {PHYSICAL: 1.0}

# ----------------------------------------------------------------------------
# Sums by unit
# ----------------------------------------------------------------------------

columns = int(math.ceil(core.dx() / dbu))
rows = int(math.ceil(core.dy() / dbu))
COLUMNS = ("register", "clock", "logic", "physical", "macro")
sums = collections.defaultdict(lambda: dict.fromkeys(COLUMNS + ("registers", "area"), 0.0))
unit_maps = collections.defaultdict(lambda: numpy.zeros((rows, columns)))
class_maps = {column: numpy.zeros((rows, columns)) for column in COLUMNS}
register_bins = []
macro_boxes = []


def location(inst):
    box = inst.getBBox()
    x = ((box.xMin() + box.xMax()) / 2 - core.xMin()) / dbu
    y = ((box.yMin() + box.yMax()) / 2 - core.yMin()) / dbu
    return min(max(int(x), 0), columns - 1), min(max(int(y), 0), rows - 1)


def spread(grid, inst, power):
    box = inst.getBBox()
    x1, y1 = (box.xMin() - core.xMin()) / dbu, (box.yMin() - core.yMin()) / dbu
    x2, y2 = (box.xMax() - core.xMin()) / dbu, (box.yMax() - core.yMin()) / dbu
    first_x, last_x = max(int(x1), 0), min(int(math.ceil(x2)), columns)
    first_y, last_y = max(int(y1), 0), min(int(math.ceil(y2)), rows)
    edges_x = numpy.arange(first_x, last_x + 1, dtype=float)
    edges_y = numpy.arange(first_y, last_y + 1, dtype=float)
    share_x = numpy.clip(numpy.minimum(edges_x[1:], x2) - numpy.maximum(edges_x[:-1], x1), 0, None)
    share_y = numpy.clip(numpy.minimum(edges_y[1:], y2) - numpy.maximum(edges_y[:-1], y1), 0, None)
    grid[first_y:last_y, first_x:last_x] += numpy.outer(share_y, share_x) * power / ((x2 - x1) * (y2 - y1))


for name, inst in instances.items():
    power = power_of.get(name, 0.0)
    column = kind[name]
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    for unit, part in share_of[name].items():
        sums[unit][column] += power * part
        if column != "macro":
            sums[unit]["area"] += area * part
        if column == "register":
            sums[unit]["registers"] += part
    if column == "macro":
        box = inst.getBBox()
        macro_boxes.append(tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        spread(class_maps["macro"], inst, power)
        continue
    x, y = location(inst)
    class_maps[column][y, x] += power
    for unit, part in share_of[name].items():
        unit_maps[unit][y, x] += power * part
    if column == "register":
        register_bins.append((x, y, family_of(name)))

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------


def window_sums(grid):
    summed = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    summed[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)
    return (summed[WINDOW_UM:, WINDOW_UM:] - summed[:-WINDOW_UM, WINDOW_UM:]
            - summed[WINDOW_UM:, :-WINDOW_UM] + summed[:-WINDOW_UM, :-WINDOW_UM])


def distance(x, y):
    x1 = core.xMin() / dbu + x
    y1 = core.yMin() / dbu + y
    gap_x = max(keepout[0] - (x1 + WINDOW_UM), x1 - keepout[2], 0.0)
    gap_y = max(keepout[1] - (y1 + WINDOW_UM), y1 - keepout[3], 0.0)
    return math.hypot(gap_x, gap_y)


cell_map = sum(class_maps[column] for column in COLUMNS if column != "macro")
cell_windows = window_sums(cell_map)
class_windows = {column: window_sums(class_maps[column]) for column in COLUMNS if column != "macro"}
unit_windows = {unit: window_sums(grid) for unit, grid in unit_maps.items()}

# Hottest windows that overlap no hotter one in the list
hot_windows = []
for index in numpy.argsort(cell_windows, axis=None)[::-1]:
    y, x = numpy.unravel_index(index, cell_windows.shape)
    if any(abs(x - other_x) < WINDOW_UM and abs(y - other_y) < WINDOW_UM for other_x, other_y in hot_windows):
        continue
    hot_windows.append((x, y))
    if len(hot_windows) == HOT_COUNT:
        break

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

report = []
report.append("Power density by unit%s" % (", run " + arguments.run if arguments.run else ""))
report.append("power report %s" % arguments.power)
report.append("database     %s" % arguments.odb)
report.append("")

order = sorted((unit for unit in sums if unit not in (UNASSIGNED, SHARED_CLOCK, PHYSICAL)),
               key=lambda unit: -(sums[unit]["register"] + sums[unit]["clock"] + sums[unit]["logic"]))
order += [unit for unit in (SHARED_CLOCK, UNASSIGNED, PHYSICAL) if unit in sums]

line = "%-20s %9s %9s %9s %9s %9s %9s %9s %10s %9s %9s"
report.append(line % ("unit", "registers", "reg mW", "clock mW", "logic mW", "cells mW", "macro mW",
                      "area um2", "cell W/cm2", "peak mW", "peak W/cm2"))
totals = dict.fromkeys(COLUMNS + ("registers", "area"), 0.0)
for unit in order:
    values = sums[unit]
    cells = values["register"] + values["clock"] + values["logic"] + values["physical"]
    density = cells / values["area"] * 1e5 if values["area"] > 0 else 0.0
    peak = unit_windows[unit].max() if unit in unit_windows else 0.0
    report.append("%-20s %9.0f %9.3f %9.3f %9.3f %9.3f %9.3f %9.0f %10.1f %9.3f %9.1f"
                  % (unit, values["registers"], values["register"], values["clock"], values["logic"], cells,
                     values["macro"], values["area"], density, peak, peak / WINDOW_UM ** 2 * 1e5))
    for key in totals:
        if unit != PHYSICAL or key != "area":
            totals[key] += values[key]
cells = totals["register"] + totals["clock"] + totals["logic"] + totals["physical"]
report.append("%-20s %9.0f %9.3f %9.3f %9.3f %9.3f %9.3f %9.0f %10.1f %9.3f %9.1f"
              % ("total", totals["registers"], totals["register"], totals["clock"], totals["logic"], cells,
                 totals["macro"], totals["area"], cells / totals["area"] * 1e5, cell_windows.max(),
                 cell_windows.max() / WINDOW_UM ** 2 * 1e5))
report.append("")
report.append("Hottest %d x %d um windows of standard cells, core coordinates" % (WINDOW_UM, WINDOW_UM))
report.append("%-14s %8s %9s %6s %6s %6s %6s  %s" % ("window x, y", "from k-o", "mW", "reg", "clock",
                                                   "logic", "flops", "units (mW), register families (count)"))
for x, y in hot_windows:
    units = sorted(((unit_windows[unit][y, x], unit) for unit in unit_windows), reverse=True)[:3]
    families = collections.Counter(family for bin_x, bin_y, family in register_bins
                                   if x <= bin_x < x + WINDOW_UM and y <= bin_y < y + WINDOW_UM)
    report.append("%5d, %-6d %8.1f %9.3f %6.3f %6.3f %6.3f %6d  %s; %s"
                  % (x, y, distance(x, y), cell_windows[y, x], class_windows["register"][y, x],
                     class_windows["clock"][y, x], class_windows["logic"][y, x], sum(families.values()),
                     ", ".join("%s %.3f" % (unit, power) for power, unit in units),
                     ", ".join("%s %d" % item for item in families.most_common(3))))
report.append("")
report.append("Clock cells are shared among the units of the registers and macros they clock, logic")
report.append("cells among the units of the first registers and macros their outputs reach. Area is")
report.append("standard-cell area, the total without tap, decap and fill. Peak is the hottest")
report.append("window of the unit's own standard cells.")

os.makedirs(arguments.out, exist_ok=True)
table_path = os.path.join(arguments.out, "power_density.txt")
with open(table_path, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Window power of standard cells centred on each 1 um bin, in W/cm2, north
# up. Macros are outlined in white, the keep-out in cyan and the hottest
# window in red.
padded = numpy.zeros((rows + WINDOW_UM, columns + WINDOW_UM))
padded[WINDOW_UM // 2:WINDOW_UM // 2 + rows, WINDOW_UM // 2:WINDOW_UM // 2 + columns] = cell_map
smooth = window_sums(padded)[:rows, :columns] / WINDOW_UM ** 2 * 1e5
top = smooth.max()

# Piecewise colour scale from dark blue through red to yellow
stops = numpy.array([[0.0, 0, 0, 40], [0.25, 40, 40, 160], [0.5, 170, 40, 120],
                     [0.75, 240, 100, 30], [1.0, 255, 240, 80]])
level = numpy.clip(smooth / top, 0, 1)
colour = numpy.stack([numpy.interp(level, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)
image = numpy.repeat(numpy.repeat(colour[::-1], PIXELS_UM, axis=0), PIXELS_UM, axis=1).astype(numpy.uint8)
height, width = image.shape[:2]


def outline(box, rgb, thickness=2):
    x1 = int(round((box[0] - core.xMin() / dbu) * PIXELS_UM))
    x2 = int(round((box[2] - core.xMin() / dbu) * PIXELS_UM))
    y1 = height - int(round((box[3] - core.yMin() / dbu) * PIXELS_UM))
    y2 = height - int(round((box[1] - core.yMin() / dbu) * PIXELS_UM))
    x1, x2 = max(x1, 0), min(x2, width)
    y1, y2 = max(y1, 0), min(y2, height)
    image[y1:y1 + thickness, x1:x2] = rgb
    image[y2 - thickness:y2, x1:x2] = rgb
    image[y1:y2, x1:x1 + thickness] = rgb
    image[y1:y2, x2 - thickness:x2] = rgb


for box in macro_boxes:
    outline(box, (255, 255, 255))
outline(keepout, (0, 230, 230), 3)
hot_x, hot_y = hot_windows[0]
origin_x, origin_y = core.xMin() / dbu, core.yMin() / dbu
outline((origin_x + hot_x, origin_y + hot_y, origin_x + hot_x + WINDOW_UM, origin_y + hot_y + WINDOW_UM),
        (255, 0, 0), 3)

# Colour bar on the right, zero at the bottom
bar = numpy.zeros((height, 40, 3), dtype=numpy.uint8)
scale = numpy.linspace(1, 0, height)
bar[:, 8:32] = numpy.stack([numpy.interp(scale, stops[:, 0], stops[:, channel])
                            for channel in (1, 2, 3)], axis=-1)[:, None, :]
image = numpy.concatenate([image, numpy.full((height, 8, 3), 255, numpy.uint8), bar], axis=1)


def write_png(path, pixels):
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


picture_path = os.path.join(arguments.out, "power_density.png")
write_png(picture_path, image)
print("")
print("power_density: %s and %s, colour bar 0 to %.1f W/cm2" % (table_path, picture_path, top))
