# ============================================================================
# make_bad.py : scan chain moved to end on a synchronizer first stage
# ============================================================================

# Run as: openroad -python -exit make_bad.py -- --odb IN --out OUT

import argparse
import re
import sys

import odb

FIRST_STAGE   = re.compile(r"sync\.meta(\$\S*)?$")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()


def next_pin(net):
    """First SI pin, latch D pin or scan_out port behind a net, through buffers."""
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return bterm
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                return iterm
            if master.startswith(("BUF", "INV")) and pin == "A":
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())
        net = (driver.findITerm("CLK") or driver.findITerm("A")).getNet()
    return None


# Chains as lists of flops, each ending at its scan_out port
chains = {}
for bterm in block.getBTerms():
    if not bterm.getName().startswith("scan_in"):
        continue
    flops = []
    pin = next_pin(bterm.getNet())
    while isinstance(pin, odb.dbITerm):
        inst = pin.getInst()
        if inst.getMaster().getName().startswith("DLL"):
            pin = next_pin(inst.findITerm("Q").getNet())
            continue
        flops.append(inst)
        pin = next_pin(inst.findITerm("QN").getNet())
    chains[bterm.getName().replace("scan_in", "scan_out")] = (flops, pin)

# A clk first stage that is not already last in its chain
choice = None
for port_name, (flops, end) in sorted(chains.items()):
    for inst in flops[:-1]:
        if FIRST_STAGE.search(inst.getName().replace("\\", "")) and clock_port(inst) == "clk":
            choice = (port_name, inst, end)
            break
    if choice:
        break
if choice is None or choice[2] is None:
    print("make_bad: no clk synchronizer first stage inside a stitched chain")
    sys.exit(1)
port_name, first_stage, port = choice

# The successor takes the first stage's scan input, the first stage moves
# behind the last flop, and the port takes the first stage's output.
scan_input = first_stage.findITerm("SI")
before = scan_input.getNet()
successor = next_pin(first_stage.findITerm("QN").getNet())
successor.disconnect()
successor.connect(before)

last_net = port.getNet()
port.disconnect()
scan_input.disconnect()
scan_input.connect(last_net)
port.connect(first_stage.findITerm("QN").getNet())

print("make_bad: %s moved to the end of the chain of %s" % (first_stage.getName(), port_name))
odb.write_db(db, arguments.out)
