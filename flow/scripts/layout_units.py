# ============================================================================
# layout_units.py : placed cells of a database by unit
# ============================================================================
# Run as: openroad -python -exit flow/scripts/layout_units.py -- --odb FILE --out JSON

import argparse
import collections
import json
import os
import sys

import odb

# Key, legend title, fill colour and instance name prefix, in legend order.
# The first matching prefix wins, so the fit lanes and the divider come
# before the rest of u_fit.
UNITS = [
    ("ingest",      "Ingest (u_ingest)",                  "#1f77b4", "u_ingest."),
    ("hist",        "Histogram (u_hist)",                 "#ff7f0e", "u_hist."),
    ("hist_store",  "Store read path (u_hist_store)",     "#2ca02c", "u_hist_store."),
    ("fit_lanes",   "Fit lanes (u_fit.g_lane*)",          "#d62728", "u_fit.g_lane["),
    ("divider",     "Divider (u_fit.u_div)",              "#9467bd", "u_fit.u_div."),
    ("fit_control", "Fit control (other u_fit)",          "#8c564b", "u_fit."),
    ("valley",      "Valley solver (u_valley)",           "#e377c2", "u_valley."),
    ("offset",      "Offset table (u_offset_table)",      "#17becf", "u_offset_table."),
    ("sched",       "Scheduler (u_sched)",                "#bcbd22", "u_sched."),
    ("ring",        "Ring (u_ring)",                      "#393b79", "u_ring."),
    ("core_regs",   "Core registers (u_core_regs)",       "#98df8a", "u_core_regs."),
    ("core_reset",  "Core reset (u_core_reset)",          "#637939", "u_core_reset."),
]
CLOCK      = ("clock",      "Clock tree",                 "#f0c800")
PORT       = ("port",       "Port buffers",               "#000000")
UNASSIGNED = ("unassigned", "Unassigned",                 "#ff00ff")
PHYSICAL   = ("physical",   "Taps, decap and fill",       "#e4e4e4")

# Propagation stops earlier when a round assigns nothing
ROUNDS = 40

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
if not os.path.isfile(arguments.odb):
    sys.exit("layout_units: %s does not exist" % arguments.odb)

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [round(value / dbu, 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

keepouts = [microns(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
if not keepouts:
    sys.exit("layout_units: no hard placement blockage (keep-out) in %s" % arguments.odb)

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.append({"name": plain(inst.getName()), "master": inst.getMaster().getName(),
                       "box": microns(inst.getBBox())})
if not macros:
    sys.exit("layout_units: no macro in %s" % arguments.odb)

# ----------------------------------------------------------------------------
# Named cells
# ----------------------------------------------------------------------------

label = {}
named = collections.Counter()
cells = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    name = plain(inst.getName())
    master = inst.getMaster()
    cells.append(inst)
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
        label[inst.getId()] = PHYSICAL[0]
        continue
    for key, _, _, prefix in UNITS:
        if name.startswith(prefix):
            label[inst.getId()] = key
            if not master.isBlock():
                named[key] += 1
            break
    else:
        if name.startswith("u_") and "." in name:
            sys.exit("layout_units: %s belongs to no unit of the legend" % name)

# ----------------------------------------------------------------------------
# Clock tree and port buffers
# ----------------------------------------------------------------------------

# Cells without a unit name that drive a clock net, or hang on clock nets
# alone (clock loads), form the clock tree. Those on a port net are port
# buffers.
for inst in cells:
    if inst.getId() in label:
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    inputs = [iterm.getNet() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    drives_clock = any(net.getSigType() == "CLOCK" for net in outputs)
    clock_load = inputs and not outputs and all(net.getSigType() == "CLOCK" for net in inputs)
    if drives_clock or clock_load:
        label[inst.getId()] = CLOCK[0]
    elif any(len(net.getBTerms()) > 0 for net in inputs + outputs):
        label[inst.getId()] = PORT[0]

# ----------------------------------------------------------------------------
# Cells without a unit name
# ----------------------------------------------------------------------------

# A flat netlist keeps unit names only on registers, macros and a few
# instantiated cells. Every other cell takes the unit of its neighbours over
# signal nets: in each round an unlabelled cell next to labelled ones takes
# the unit with the largest vote, each net voting with a total weight of one
# split among the units on it, so that wide nets such as scan_en do not
# outvote the local ones. Ties go to the unit listed first. Clock nets, clock
# tree cells and port buffers carry no vote.
unit_keys = [unit[0] for unit in UNITS]
nets_of = collections.defaultdict(list)
cells_on = collections.defaultdict(list)
for inst in cells:
    if label.get(inst.getId()) in (PHYSICAL[0], CLOCK[0], PORT[0]):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        nets_of[inst.getId()].append(net.getId())
        cells_on[net.getId()].append(inst.getId())

open_cells = [number for number in nets_of if number not in label]
assigned = collections.Counter()
rounds = 0
while open_cells and rounds < ROUNDS:
    rounds += 1
    decided = {}
    for number in open_cells:
        votes = collections.Counter()
        for net in nets_of[number]:
            units = collections.Counter(label[other] for other in cells_on[net]
                                        if other != number and label.get(other) in unit_keys)
            total = sum(units.values())
            for key, count in units.items():
                votes[key] += count / total
        if votes:
            decided[number] = max(unit_keys, key=lambda key: (votes[key], -unit_keys.index(key)))
    if not decided:
        break
    label.update(decided)
    assigned.update(decided.values())
    open_cells = [number for number in open_cells if number not in decided]
    print("layout_units: round %2d, %6d cells assigned, %6d left" % (rounds, len(decided), len(open_cells)))

for inst in cells:
    label.setdefault(inst.getId(), UNASSIGNED[0])

# ----------------------------------------------------------------------------
# Counts and data
# ----------------------------------------------------------------------------

boxes = collections.defaultdict(list)
for inst in cells:
    if not inst.getMaster().isBlock():
        boxes[label[inst.getId()]].append(microns(inst.getBBox()))

groups = []
print("")
print("%-32s %8s %14s %8s" % ("group", "by name", "by neighbours", "cells"))
for key, title, colour in [unit[:3] for unit in UNITS] + [CLOCK, PORT, UNASSIGNED, PHYSICAL]:
    count = len(boxes[key])
    groups.append({"key": key, "title": title, "colour": colour, "boxes": boxes[key]})
    if key in unit_keys:
        print("%-32s %8d %14d %8d" % (title, named[key], assigned[key], count))
    else:
        print("%-32s %8s %14s %8d" % (title, "-", "-", count))
print("")
print("layout_units: %d cells assigned by connectivity in %d rounds, %d unassigned"
      % (sum(assigned.values()), rounds, len(boxes[UNASSIGNED[0]])))

data = {"generator": "flow/scripts/layout_units.py", "database": os.path.abspath(arguments.odb),
        "design": block.getName(), "die": microns(block.getDieArea()), "keepouts": keepouts,
        "macros": macros, "groups": groups}
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as handle:
    json.dump(data, handle)
print("layout_units: %s" % arguments.out)
