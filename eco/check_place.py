# ============================================================================
# check_place.py : placed patch against the database it started from
# ============================================================================

# Run as: openroad -python -exit eco/check_place.py -- --before patched.odb
#         --after placed.odb [--prefix eco11_]

import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from verdict import fail, note, passed, verdict  # noqa: E402

FILL_PREFIXES = ("FILLER", "DECAP")

parser = argparse.ArgumentParser()
for option in ("before", "after"):
    parser.add_argument("--" + option, required=True)
parser.add_argument("--prefix", default="eco11_")
arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
NEW_FILL = arguments.prefix + "FILLER_"


def read_block(path):
    if not os.path.exists(path):
        fail("%s does not exist" % path)
        verdict("check_place")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def examples(names):
    return ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")


before = read_block(arguments.before)
after = read_block(arguments.after)
print("      before %s" % arguments.before)
print("      after  %s" % arguments.after)

# ----------------------------------------------------------------------------
# Cells of the input
# ----------------------------------------------------------------------------

new_names = set()
moved, resized, removed, status = [], [], [], []
fill_gone = []
compared = 0
for inst in before.getInsts():
    name = inst.getName()
    if inst.getPlacementStatus() == "NONE":
        new_names.add(name)
        continue
    other = after.findInst(name)
    if other is None:
        if inst.getMaster().getName().startswith(FILL_PREFIXES):
            fill_gone.append((name, inst.getMaster().getName(), inst.getBBox()))
        else:
            removed.append(name)
        continue
    compared += 1
    if other.getMaster().getName() != inst.getMaster().getName():
        resized.append(name)
    if other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient():
        moved.append(name)
    if other.getPlacementStatus() != inst.getPlacementStatus():
        status.append(name)

print("      %d placed cells of the input compared, %d new cells" % (compared, len(new_names)))
for label, names in (("moved", moved), ("resized", resized), ("removed", removed),
                     ("with another placement status", status)):
    if names:
        fail("%d cells of the input %s: %s" % (len(names), label, examples(names)))
    else:
        passed("no cell of the input %s" % label)

# ----------------------------------------------------------------------------
# New cells and fill
# ----------------------------------------------------------------------------

unplaced = sorted(name for name in new_names
                  if after.findInst(name) is None or after.findInst(name).getPlacementStatus() != "PLACED")
if unplaced:
    fail("%d new cells not placed: %s" % (len(unplaced), examples(unplaced)))
else:
    passed("%d new cells placed" % len(new_names))

rows = collections.defaultdict(list)
for name in new_names - set(unplaced):
    box = after.findInst(name).getBBox()
    rows[box.yMin()].append(box)
stray = [name for name, _, box in fill_gone if not any(overlaps(box, other) for other in rows[box.yMin()])]
gone = collections.Counter("DECAP" if master.startswith("DECAP") else "FILLER" for _, master, _ in fill_gone)
if stray:
    fail("%d fill or decap cells removed where no new cell stands: %s" % (len(stray), examples(stray)))
else:
    passed("fill and decap cells removed only under new cells: %d FILLER, %d DECAP"
           % (gone["FILLER"], gone["DECAP"]))
if gone["DECAP"]:
    note("the %d decap cells are cells of the base layout, so a comparison of the layout with the base "
         "counts them as removed" % gone["DECAP"])

strange = [inst.getName() for inst in after.getInsts()
           if before.findInst(inst.getName()) is None
           and not (inst.getName().startswith(NEW_FILL) and inst.getMaster().getName().startswith(FILL_PREFIXES))]
if strange:
    fail("%d cells neither in the input nor new fill: %s" % (len(strange), examples(strange)))
else:
    passed("every other added cell is fill (%d)" % sum(1 for inst in after.getInsts()
                                                       if inst.getName().startswith(NEW_FILL)))

verdict("check_place")
