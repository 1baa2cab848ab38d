# ============================================================================
# picture.py : placement picture of a database
# ============================================================================
# Run as: openroad -python -exit flow/scripts/picture.py -- DB PNG [WIDTH]
# Cells are grey (LVT) or orange (SLVT), macros blue with their pin edge in
# red, the keep-out is outlined in red and ports are black ticks.

import subprocess
import sys
import tempfile

import odb

arguments = [a for a in sys.argv[1:] if a != "--"]
database, picture = arguments[0], arguments[1]
width = int(arguments[2]) if len(arguments) > 2 else 900

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1


def rect(box, fill, stroke="none"):
    x1 = (box.xMin() - die.xMin()) * scale
    x2 = (box.xMax() - die.xMin()) * scale
    y1 = height - (box.yMax() - die.yMin()) * scale
    y2 = height - (box.yMin() - die.yMin()) * scale
    return "fill %s stroke %s rectangle %.1f,%.1f %.1f,%.1f" % (fill, stroke, x1, y1, x2, y2)


commands = ["viewbox 0 0 %d %d" % (width, height), "fill white rectangle 0,0 %d,%d" % (width, height)]
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    if master.isBlock():
        commands.append(rect(box, "#6d8fc7", "#1f3b73"))
        # Pins are on the master's west edge; draw that edge after orientation.
        orient = inst.getOrient()
        edge = {"R0": "west", "MX": "west", "MY": "east", "R180": "east",
                "R90": "south", "MXR90": "north", "R270": "north", "MYR90": "south"}[orient]
        x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        strip = 0.6 * block.getDbUnitsPerMicron()
        bounds = {"west": (x1, y1, x1 + strip, y2), "east": (x2 - strip, y1, x2, y2),
                  "south": (x1, y1, x2, y1 + strip), "north": (x1, y2 - strip, x2, y2)}[edge]
        commands.append(rect(odb.Rect(*[int(v) for v in bounds]), "#d62728"))
    elif master.getName().endswith("_SL"):
        commands.append(rect(box, "#f28e2b"))
    else:
        commands.append(rect(box, "#9a9a9a"))

for blockage in block.getBlockages():
    if not blockage.isSoft():
        commands.append(rect(blockage.getBBox(), "none", "#d62728"))

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        commands.append(rect(pin.getBBox(), "black", "black"))

commands.append(rect(die, "none", "black"))
with tempfile.NamedTemporaryFile("w", suffix=".mvg") as mvg:
    mvg.write("\n".join(commands) + "\n")
    mvg.flush()
    subprocess.run(["convert", "-size", "%dx%d" % (width, height), "mvg:" + mvg.name,
                    "-colors", "16", picture], check=True)
print("picture: %s, %d x %d px" % (picture, width, height))
