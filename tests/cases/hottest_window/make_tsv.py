# ============================================================================
# make_tsv.py : sample power reports with a placed hot spot
# ============================================================================

# Run as: openroad -python -exit make_tsv.py -- --odb FILE --out DIR
# Writes good.tsv, with the hot spot of standard cells beside the keep-out
# and a far offset bank hotter still, which must pass, and bad.tsv, with the
# hot spot in the south-east of the core, more than 50 um from the keep-out.

import argparse
import os
import sys

import odb

BASE_MW_PER_UM2 = 2e-4
HOT_FACTOR      = 20
MACRO_FACTOR    = 100
HOT_MACRO       = "u_offset_table.g_bank[1].u_sram.u_macro"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

centre_x = (die.xMin() + die.dx() / 3) / dbu
centre_y = (die.yMin() + die.dy() / 2) / dbu

# Hot spots as x1 y1 x2 y2 in um: a 20 um square against the east edge of
# the keep-out, and one in the south-east corner of the logic, west of the
# offset banks
spots = {
    "good": (centre_x + 10, centre_y - 10, centre_x + 30, centre_y + 10),
    "bad":  (core.xMax() / dbu - 90, core.yMin() / dbu + 2, core.xMax() / dbu - 70, core.yMin() / dbu + 22),
}

cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        area = master.getWidth() * master.getHeight() / dbu / dbu
        macros.append((inst.getName().replace("\\", ""), master.getName(), area))
        continue
    if master.getType() != "CORE":
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cells.append((inst.getName(), master.getName(), x, y, area))

os.makedirs(arguments.out, exist_ok=True)
for case, (x1, y1, x2, y2) in spots.items():
    path = os.path.join(arguments.out, case + ".tsv")
    hot = 0
    with open(path, "w") as handle:
        handle.write("instance\tcell\ttotal_mw\n")
        for name, master, x, y, area in cells:
            power = BASE_MW_PER_UM2 * area
            if x1 <= x < x2 and y1 <= y < y2:
                power *= HOT_FACTOR
                hot += 1
            handle.write("%s\t%s\t%.6e\n" % (name, master, power))
        for name, master, area in macros:
            power = BASE_MW_PER_UM2 * area
            if case == "good" and name == HOT_MACRO:
                power *= MACRO_FACTOR
            handle.write("%s\t%s\t%.6e\n" % (name, master, power))
    print("make_tsv: %s, %d cells, %d in the hot spot %.1f %.1f %.1f %.1f um"
          % (path, len(cells), hot, x1, y1, x2, y2))
    if hot == 0:
        sys.exit(1)
if HOT_MACRO not in [name for name, _, _ in macros]:
    print("make_tsv: %s not in %s" % (HOT_MACRO, arguments.odb))
    sys.exit(1)
print("make_tsv: good.tsv has %s at %d times the base density" % (HOT_MACRO, MACRO_FACTOR))
