# ============================================================================
# make_bad.py : 1.0 database without a leaf register of the patch
# ============================================================================

# Run as: openroad -python -exit make_bad.py -- IN.odb REGISTER OUT.odb
# REGISTER is renamed, so the patch must stop on the leaf it cannot find.

import re
import sys

import openroad

odb_in, register, odb_out = sys.argv[sys.argv.index("--") + 1:]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(odb_in)

found = [inst for inst in design.getBlock().getInsts()
         if re.sub(r"\$_\w+_$", "", inst.getName().replace("\\", "")) == register]
if len(found) != 1:
    sys.exit(f"make_bad.py: {len(found)} registers named {register}")
found[0].rename("renamed_" + found[0].getName())
print(f"make_bad.py: {register} is now {found[0].getName()}")
design.writeDb(odb_out)
