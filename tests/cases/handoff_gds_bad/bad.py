# ============================================================================
# bad.py : GDS view with references and a label broken
# ============================================================================

# Run as: $PYTHON_EXE tests/cases/handoff_gds_bad/bad.py VIEW OUT

import sys

import klayout.db as kdb

MOVED      = "u_hist_store.g_bank[0].u_sram.u_macro"
TURNED     = "u_hist_store.g_bank[1].u_sram.u_macro"
DROPPED    = "u_ingest.u_gate.u_icg"
SWAPPED    = ("INVx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L")
ADDED      = "DECAPx1_ASAP7_75t_L"
LABEL      = ("clk", 50, 2)
RENAMED    = "hameln_rlt_bad"
NAME_KEY   = 1

if len(sys.argv) != 3:
    sys.exit("usage: bad.py VIEW OUT")
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
micron = round(1 / layout.dbu)

by_name = {}
for instance in top.each_inst():
    name = instance.property(NAME_KEY)
    if name is not None:
        by_name[str(name)] = instance
for name in (MOVED, TURNED, DROPPED):
    if name not in by_name:
        sys.exit("bad.py: %s has no reference named %s" % (sys.argv[1], name))
old, new, added = (layout.cell(name) for name in SWAPPED + (ADDED,))
if None in (old, new, added):
    sys.exit("bad.py: %s lacks one of %s %s %s" % (sys.argv[1], *SWAPPED, ADDED))
label_layer = layout.find_layer(*LABEL[1:])
labels = [shape for shape in top.shapes(label_layer).each(kdb.Shapes.STexts)
          if shape.text.string == LABEL[0]] if label_layer is not None else []
if len(labels) != 1:
    sys.exit("bad.py: %s has %d labels %s on %d/%d" % (sys.argv[1], len(labels), *LABEL))

# SRAM 1 um east, and another turned to r0 in place
sram = by_name[MOVED]
sram.transform(kdb.Trans(micron, 0))
print("moved   %s by 1 um to %s" % (MOVED, sram.cell_inst.trans))
turned = by_name[TURNED]
turned.trans = kdb.Trans(0, False, turned.cell_inst.trans.disp)
print("turned  %s to %s" % (TURNED, turned.cell_inst.trans))

victim = min(name for name, instance in by_name.items() if instance.cell_index == old.cell_index())
by_name[victim].cell_index = new.cell_index()
print("swapped %s from %s to %s" % (victim, *SWAPPED))

by_name[DROPPED].delete()
print("dropped %s" % DROPPED)

# Unnamed cell 1 um east of the die, which also widens the extent
east = top.bbox().right + micron
top.insert(kdb.CellInstArray(added.cell_index(), kdb.Trans(east, 0)))
print("added   %s at (%d, 0)" % (ADDED, east))

labels[0].transform(kdb.Trans(micron, 0))
print("label   %s moved by 1 um to %s" % (LABEL[0], labels[0].text))

top.name = RENAMED
print("renamed the top cell to %s" % RENAMED)

# The library name says which generator wrote the copy.
options = kdb.SaveLayoutOptions()
options.gds2_libname = "handoff_gds_bad bad.py"
layout.write(sys.argv[2], options)
