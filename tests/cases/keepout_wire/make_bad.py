# ============================================================================
# make_bad.py : database copy with a signal route through the keep-out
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
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Keep-out centre, a third of the die width from the west edge at mid-height
centre_x = die.xMin() + round(die.dx() / 3)
centre_y = die.yMin() + round(die.dy() / 2)
reach = 15 * dbu

# An M3 run across the keep-out, a VIA34 at its centre and an M4 run north,
# added to the first routed signal net, or to an unrouted one if none is.
signal_nets = [net for net in block.getNets() if net.getSigType() == "SIGNAL"]
routed = [net for net in signal_nets if net.getWire() is not None]
net = (routed or signal_nets)[0]
encoder = odb.dbWireEncoder()
if net.getWire() is not None:
    encoder.append(net.getWire())
else:
    encoder.begin(odb.dbWire_create(net))
encoder.newPath(tech.findLayer("M3"), "ROUTED")
encoder.addPoint(centre_x - reach, centre_y)
encoder.addPoint(centre_x, centre_y)
encoder.addTechVia(tech.findVia("VIA34"))
encoder.addPoint(centre_x, centre_y + reach)
encoder.end()

print("make_bad: %s routed on M3, VIA34 and M4 through the keep-out" % net.getName())
odb.write_db(db, arguments.out)
