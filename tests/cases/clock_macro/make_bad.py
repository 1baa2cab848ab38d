# ============================================================================
# make_bad.py : SRAM clock pin moved off its register tree
# ============================================================================

# Run as: openroad -python -exit make_bad.py -- --odb IN --out OUT --to root|ring
# root: B0's clock pin joins the net of the clk port.
# ring: B0's clock pin joins the clock leaf of a ring_clk register.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--to", choices=("root", "ring"), default="root")
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source is not None else None
    return None


if arguments.to == "root":
    target = block.findBTerm("clk").getNet()
else:
    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDFH") and clock_port(inst) == "ring_clk")
    target = flop.findITerm("CLK").getNet()

bank = next(inst for inst in block.getInsts()
            if inst.getName().replace("\\", "").startswith("u_hist_store.g_bank[0]."))
pin = bank.findITerm("clk")
leaf = pin.getNet()
pin.disconnect()
pin.connect(target)

print("make_bad: %s clock moved from %s to %s" % (bank.getName(), leaf.getName() if leaf else "none",
                                                 target.getName()))
odb.write_db(db, arguments.out)
