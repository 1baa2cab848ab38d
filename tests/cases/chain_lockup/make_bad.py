# ============================================================================
# make_bad.py : scan chain crossing clock domains without its lockup latch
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

# The latch's loads take its D net, and the latch goes.
latch = next((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DLL")), None)
if latch is None:
    print("make_bad: no lockup latch in %s" % arguments.odb)
    sys.exit(1)
before = latch.findITerm("D").getNet()
after = latch.findITerm("Q").getNet()
loads = [iterm for iterm in after.getITerms() if iterm.isInputSignal()]
for iterm in loads:
    iterm.disconnect()
    iterm.connect(before)
name = latch.getName()
odb.dbInst_destroy(latch)

print("make_bad: lockup latch %s removed, %d loads on %s" % (name, len(loads), before.getName()))
odb.write_db(db, arguments.out)
