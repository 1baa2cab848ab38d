# ============================================================================
# make_bad.py : database copy with half its logic cells SLVT
# ============================================================================

# Run as: openroad -python -exit make_bad.py -- --odb IN --out OUT

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

# Every other LVT gate takes its SLVT twin, which has the same footprint and
# pins, so the swap needs no placement change. Registers, latches and clock
# gates keep their masters, so that the scan chains stay as they are.
swapped = 0
candidates = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE" or not master.getName().endswith("_L"):
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP", "SDF", "DFF", "DLL", "DHL", "ICG")):
        continue
    candidates += 1
    twin = db.findMaster(master.getName()[:-1] + "SL")
    if twin is None or candidates % 2:
        continue
    if inst.swapMaster(twin):
        swapped += 1

print("make_bad: %d of %d LVT gates swapped to SLVT" % (swapped, candidates))
if swapped == 0:
    sys.exit(1)
odb.write_db(db, arguments.out)
