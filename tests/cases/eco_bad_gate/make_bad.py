# ============================================================================
# make_bad.py : patched database with one cone gate of another function
# ============================================================================

# Run as: openroad -python -exit make_bad.py -- PATCHED.odb REGISTER BAD.v
# The gate that drives REGISTER's D pin takes the first master of another
# function with the same pins, such as AO21 for OA21.

import re
import sys

import openroad

odb_path, register, verilog = sys.argv[sys.argv.index("--") + 1:]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(odb_path)
block = design.getBlock()

found = [inst for inst in block.getInsts()
         if re.sub(r"\$_\w+_$", "", inst.getName().replace("\\", "")) == register]
if len(found) != 1:
    sys.exit(f"make_bad.py: {len(found)} registers named {register}")
net = found[0].findITerm("D").getNet()
gate = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()][0]


def signal_pins(master):
    return sorted(mterm.getName() for mterm in master.getMTerms()
                  if mterm.getSigType() not in ("POWER", "GROUND"))


def family(name):
    return re.sub(r"x\d.*$", "", name)


old = gate.getMaster()
for lib in design.getDb().getLibs():
    for master in lib.getMasters():
        if signal_pins(master) == signal_pins(old) and family(master.getName()) != family(old.getName()):
            break
    else:
        continue
    break
else:
    sys.exit(f"make_bad.py: no other function with the pins of {old.getName()}")

gate.swapMaster(master)
print(f"make_bad.py: {gate.getName()} driving {register}/D is now {master.getName()}, was {old.getName()}")
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP")})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {verilog}")
