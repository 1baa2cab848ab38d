# ============================================================================
# make_bad.py : SPEF copy without the clock tree nets
# ============================================================================

# Run as: python3 make_bad.py --spef IN --out OUT
# Every D_NET section of a net named clknet_* is left out.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

tree_nets = set()
dropped = 0
skipping = False
with open(arguments.spef) as source, open(arguments.out, "w") as target:
    for line in source:
        mapping = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
        if mapping and mapping.group(2).replace("\\", "").startswith("clknet_"):
            tree_nets.add(mapping.group(1))
        if line.startswith("*D_NET"):
            name = line.split()[1]
            skipping = name in tree_nets or name.replace("\\", "").startswith("clknet_")
            dropped += skipping
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

print("make_bad: %d clock tree nets left out of %s" % (dropped, arguments.out))
if dropped == 0:
    sys.exit(1)
