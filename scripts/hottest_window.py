# ============================================================================
# hottest_window.py : hottest standard-cell window against the keep-out
# ============================================================================

# Run as: openroad -python -exit scripts/hottest_window.py -- --power TSV
#         --odb FILE --config flow/config.mk

import argparse
import math
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_report import plain_name, read_instance_power  # noqa: E402
from verdict import fail, failures, note, passed, verdict  # noqa: E402

WINDOW_UM  = 20
STEP_UM    = 1
MARGIN_UM  = 5.0
TIE_SHARE  = 0.01

def keepout_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?KEEPOUT_SIZE\s*[?:]?=\s*([0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    return None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

for path in (arguments.power, arguments.odb, arguments.config):
    if not os.path.isfile(path):
        fail("%s does not exist" % path)
if failures:
    verdict("hottest_window")
size_um = keepout_size(arguments.config)
if size_um is None:
    fail("KEEPOUT_SIZE not found in %s" % arguments.config)
    verdict("hottest_window")

# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------

power_of, unit, columns, errors = read_instance_power(arguments.power)
for error in errors:
    fail(error)
if columns:
    print("      power report %s, instance column '%s', power column '%s'"
          % (arguments.power, columns[0], columns[1]))
if failures:
    verdict("hottest_window")

# ----------------------------------------------------------------------------
# Instance locations
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

boxes = {}
macros = set()
for inst in block.getInsts():
    name = plain_name(inst.getName())
    if name in power_of:
        box = inst.getBBox()
        boxes[name] = tuple((value - origin) / dbu for value, origin in
                            ((box.xMin(), core.xMin()), (box.yMin(), core.yMin()),
                             (box.xMax(), core.xMin()), (box.yMax(), core.yMin())))
        if inst.getMaster().isBlock():
            macros.add(name)
missing = [name for name in power_of if name not in boxes]
if missing:
    fail("%d report instances not in %s, such as %s" % (len(missing), arguments.odb, missing[:3]))
    verdict("hottest_window")
macro_power = sum(power_of[name] for name in macros)
print("      %d instances, %.3f %s in total, of which %d macros %.3f %s"
      % (len(power_of), sum(power_of.values()), unit, len(macros), macro_power, unit))

# ----------------------------------------------------------------------------
# Power maps
# ----------------------------------------------------------------------------

# Each instance's power is spread evenly over its outline and summed into
# 1 um bins from the core origin, so window sums are exact overlap sums.
# Standard cells and macros have maps of their own.
width_um = core.dx() / dbu
height_um = core.dy() / dbu
columns = int(math.ceil(width_um))
rows = int(math.ceil(height_um))
cell_map = numpy.zeros((rows, columns))
macro_map = numpy.zeros((rows, columns))


def shares(low, high, count):
    first = max(int(math.floor(low)), 0)
    last = min(int(math.ceil(high)), count)
    edges = numpy.arange(first, last + 1, dtype=float)
    overlap = numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low)
    return first, numpy.clip(overlap, 0.0, None)


for name, (x1, y1, x2, y2) in boxes.items():
    area = (x2 - x1) * (y2 - y1)
    if area <= 0:
        continue
    x_first, x_share = shares(x1, x2, columns)
    y_first, y_share = shares(y1, y2, rows)
    target = macro_map if name in macros else cell_map
    target[y_first:y_first + len(y_share), x_first:x_first + len(x_share)] += \
        numpy.outer(y_share, x_share) * (power_of[name] / area)

# ----------------------------------------------------------------------------
# Window search
# ----------------------------------------------------------------------------

last_x = int(math.floor(width_um - WINDOW_UM))
last_y = int(math.floor(height_um - WINDOW_UM))
x_starts = numpy.arange(0, last_x + 1, STEP_UM)
y_starts = numpy.arange(0, last_y + 1, STEP_UM)
core_x = core.xMin() / dbu
core_y = core.yMin() / dbu

centre_x = (die.xMin() + round(die.dx() / 3)) / dbu
centre_y = (die.yMin() + round(die.dy() / 2)) / dbu
keepout = (centre_x - size_um / 2, centre_y - size_um / 2, centre_x + size_um / 2, centre_y + size_um / 2)


def hottest(power_map):
    summed = numpy.zeros((rows + 1, columns + 1))
    summed[1:, 1:] = power_map.cumsum(axis=0).cumsum(axis=1)
    window_power = (summed[numpy.ix_(y_starts + WINDOW_UM, x_starts + WINDOW_UM)]
                    - summed[numpy.ix_(y_starts, x_starts + WINDOW_UM)]
                    - summed[numpy.ix_(y_starts + WINDOW_UM, x_starts)]
                    + summed[numpy.ix_(y_starts, x_starts)])
    row, column = numpy.unravel_index(numpy.argmax(window_power), window_power.shape)
    power = window_power[row, column]
    ties = int(numpy.count_nonzero(window_power >= power * (1 - TIE_SHARE)))
    window = (core_x + x_starts[column], core_y + y_starts[row],
              core_x + x_starts[column] + WINDOW_UM, core_y + y_starts[row] + WINDOW_UM)
    gap_x = max(keepout[0] - window[2], window[0] - keepout[2], 0.0)
    gap_y = max(keepout[1] - window[3], window[1] - keepout[3], 0.0)
    return window, power, math.hypot(gap_x, gap_y), ties, window_power.size


def power_text(power):
    density = power / (WINDOW_UM * WINDOW_UM)
    if unit == "mW":
        return "%.4f mW, %.1f W/cm2" % (power, density * 1e5)
    return "%.6g, %.6g per um2 (report units)" % (power, density)


cell_window, cell_power, cell_distance, cell_ties, count = hottest(cell_map)
all_window, all_power, all_distance, _, _ = hottest(cell_map + macro_map)

print("      %d windows of %d x %d um at %d um steps" % (count, WINDOW_UM, WINDOW_UM, STEP_UM))
print("      keep-out          %8.3f %8.3f %8.3f %8.3f um" % keepout)
print("      standard cells    %8.3f %8.3f %8.3f %8.3f um, %s" % (cell_window + (power_text(cell_power),)))
print("      with macros       %8.3f %8.3f %8.3f %8.3f um, %s" % (all_window + (power_text(all_power),)))
if cell_power > 0:
    print("      core mean of standard cells %.3f of their hottest density"
          % (cell_map.sum() / (width_um * height_um) / (cell_power / (WINDOW_UM * WINDOW_UM))))
if cell_ties > 1:
    note("%d standard-cell windows within %.0f%% of the hottest" % (cell_ties, 100 * TIE_SHARE))

# Macros count for the figure only. The monitor is placed by the hottest
# logic, and a macro's power is spread over its outline, which does not
# show where its heat is.
note("hottest window with macros %.2f um from the keep-out, %s" % (all_distance, power_text(all_power)))

if cell_power <= 0:
    fail("no standard-cell power in %s" % arguments.power)
else:
    label = ("hottest window of standard cells %.2f um from the keep-out, limit %.0f um"
             % (cell_distance, MARGIN_UM))
    if cell_distance <= MARGIN_UM:
        passed(label)
    else:
        fail(label)

verdict("hottest_window")
