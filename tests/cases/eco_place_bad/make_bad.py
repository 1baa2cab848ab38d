# ============================================================================
# make_bad.py : placed patch with a moved, resized and lost cell
# ============================================================================

# Run as: openroad -python -exit make_bad.py -- IN.odb OUT.odb
# A ring flop moves by two sites, an inverter takes its SLVT twin and a
# decap far from the ring node is removed, so the check must fail three times.

import sys

import odb
import openroad

odb_in, odb_out = sys.argv[sys.argv.index("--") + 1:]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(odb_in)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

flop = next(inst for inst in block.getInsts()
            if inst.getName().startswith("u_ring.") and inst.getMaster().getName().startswith("SDFH"))
x, y = flop.getLocation()
flop.setLocation(x + 2 * block.getRows()[0].getSite().getWidth(), y)

inverter = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "INVx1_ASAP7_75t_L"
                and not inst.getName().startswith("eco11_"))
inverter.swapMaster(db.findMaster("INVx1_ASAP7_75t_SL"))

decap = next(inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DECAP") and inst.getBBox().xMax() < 100 * dbu)
decap_name = decap.getName()
odb.dbInst.destroy(decap)

print(f"make_bad.py: moved {flop.getName()}, resized {inverter.getName()}, removed {decap_name}")
design.writeDb(odb_out)
