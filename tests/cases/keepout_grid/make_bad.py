# ============================================================================
# make_bad.py : database copy with a VDD strap through the keep-out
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
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

centre_x = die.xMin() + round(die.dx() / 3)
centre_y = die.yMin() + round(die.dy() / 2)
reach = 15 * dbu
half_width = round(0.060 * dbu)

# One M5 strap of the grid's width, north to south across the keep-out, and
# a VIA56 at its centre
tech = db.getTech()
swire = block.findNet("VDD").getSWires()[0]
odb.dbSBox_create(swire, tech.findLayer("M5"), centre_x - half_width, centre_y - reach,
                  centre_x + half_width, centre_y + reach, "STRIPE")
odb.dbSBox_create(swire, tech.findVia("VIA56"), centre_x, centre_y, "STRIPE")

print("make_bad: VDD strap on M5 and a VIA56 through the keep-out")
odb.write_db(db, arguments.out)
