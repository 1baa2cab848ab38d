# ============================================================================
# wiring_diff.py : nets whose wiring differs between two databases
# ============================================================================

# Run as: openroad -python -exit eco/wiring_diff.py -- BASE.odb ECO.odb ROUTE_NETS.txt
# Signal nets are matched by name and compared shape by shape. Nets of the
# ECO database that the routing list names are counted apart from the rest.

import sys

import odb

base_odb, eco_odb, list_file = sys.argv[sys.argv.index("--") + 1:]
base_db = odb.dbDatabase.create()
odb.read_db(base_db, base_odb)
eco_db = odb.dbDatabase.create()
odb.read_db(eco_db, eco_odb)
with open(list_file) as names:
    listed = {line.strip() for line in names if line.strip() and not line.startswith("#")}


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return ()
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            box = path_shape.shape
            layer = path_shape.layer.getName() if path_shape.layer else ""
            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), layer))
    return tuple(sorted(found))


# Compare by name
base_block = base_db.getChip().getBlock()
eco_block = eco_db.getChip().getBlock()
counts = {"new": 0, "listed changed": 0, "listed same": 0, "other changed": 0, "removed": 0}
other = []
for net in sorted(eco_block.getNets(), key=lambda net: net.getName()):
    if net.isSpecial():
        continue
    name = net.getName()
    before = base_block.findNet(name)
    if before is None:
        counts["new"] += 1
    elif shapes(before) != shapes(net):
        if name in listed:
            counts["listed changed"] += 1
        else:
            counts["other changed"] += 1
            other.append(name)
    elif name in listed:
        counts["listed same"] += 1
for net in base_block.getNets():
    if not net.isSpecial() and eco_block.findNet(net.getName()) is None:
        counts["removed"] += 1

# Report
for kind, count in counts.items():
    print(f"wiring_diff: {kind:16s} {count}")
print("wiring_diff: other changed nets: " + " ".join(other))
