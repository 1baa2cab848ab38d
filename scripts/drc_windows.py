#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : die windows covered by DRC sign-off draws
# ============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, each holding drc/ and report.json")
parser.add_argument("--pitch", type=float, default=10.0, help="window pitch, um")
parser.add_argument("--boundary", default="235/0", help="layer of the die outline")
parser.add_argument("--share", type=float, default=0.8, help="wanted share of the die's windows")
parser.add_argument("--table", help="write one line per window and draw")
parser.add_argument("--def", dest="def_file", help="final DEF, to find the windows under macros and the keep-out")
parser.add_argument("--lef", nargs="*", default=[], help="LEF of each macro master")
args = parser.parse_args()

boundary_layer, boundary_type = (int(part) for part in args.boundary.split("/"))


# ----------------------------------------------------------------------------
# Window of one clipped GDS
# ----------------------------------------------------------------------------

# The die is cut into equal windows of about the pitch. Each window file
# holds every shape that touches its window, so long wires and wide cells
# reach beyond it. Only layers whose shapes span at most one and a half
# windows are read, and on each axis the window is the cell that their
# extents overlap most. A file with no such layer, or whose best cell is not
# clearly ahead, fails.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if (info.layer, info.datatype) == (boundary_layer, boundary_type):
            die = region.bbox()
        else:
            boxes.append(region.bbox())
    if die is None or die.empty():
        sys.exit(f"{path}: no die outline on {args.boundary}")
    columns = math.ceil(die.width() * layout.dbu / args.pitch)
    rows = math.ceil(die.height() * layout.dbu / args.pitch)
    width = die.width() / columns
    height = die.height() / rows
    local = [box for box in boxes if box.width() <= 1.5 * width and box.height() <= 1.5 * height]
    if not local:
        sys.exit(f"{path}: no layer confined to one window")
    place = []
    for axis, count, size, origin in (("x", columns, width, die.left), ("y", rows, height, die.bottom)):
        overlap = [0.0] * count
        for box in local:
            low, high = (box.left, box.right) if axis == "x" else (box.bottom, box.top)
            for cell in range(count):
                start, end = origin + cell * size, origin + (cell + 1) * size
                overlap[cell] += max(0.0, min(high, end) - max(low, start))
        ranked = sorted(range(count), key=lambda cell: -overlap[cell])
        if overlap[ranked[1]] * 2 > overlap[ranked[0]]:
            sys.exit(f"{path}: no clear {axis} window (cells {ranked[0]} and {ranked[1]})")
        place.append(ranked[0])
    column, row = place
    return (column, row), (columns, rows)


# ----------------------------------------------------------------------------
# Draws
# ----------------------------------------------------------------------------

covered = set()
grid = None
lines = []
print(f"{'draw':28} {'windows':>7} {'new':>5} {'covered':>7} {'share':>6}  markers")
for run in args.runs:
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"{run}: no report.json")
    check = json.load(open(report_path))["checks"].get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        sys.exit(f"{run}: the drc check did not run to a verdict")
    markers = check["figures"].get("drc_violations", {}).get("value")
    if markers is None:
        sys.exit(f"{run}: no drc_violations figure")
    failed = [item["name"] for item in check["items"] if item["status"] != "pass"]

    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit(f"{run}: no window files")
    windows = set()
    for path in files:
        window, shape = window_of(path)
        if grid not in (None, shape):
            sys.exit(f"{path}: grid {shape}, earlier files {grid}")
        grid = shape
        windows.add(window)
        lines.append(f"{os.path.basename(os.path.normpath(run))}\t{os.path.basename(path)}\t{window[0]}\t{window[1]}")
    if len(windows) != len(files):
        sys.exit(f"{run}: {len(files)} window files give {len(windows)} windows")
    new = windows - covered
    covered |= windows
    total = grid[0] * grid[1]
    print(f"{os.path.basename(os.path.normpath(run)):28} {len(windows):7} {len(new):5} {len(covered):7} "
          f"{100.0 * len(covered) / total:5.1f}%  {markers}" + (f" ({', '.join(failed)})" if failed else ""))

total = grid[0] * grid[1]
wanted = math.ceil(args.share * total)


# ----------------------------------------------------------------------------
# Windows under macros and the keep-out
# ----------------------------------------------------------------------------

# A window wholly under a macro or the placement keep-out holds no cell and
# little wire, so the draw seldom reaches it.
def blocked_region(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit(f"no macro SIZE in {' '.join(lef_paths)}")
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    region = db.Region()
    macros = 0
    component = re.compile(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for match in component.finditer(text):
        master, x, y, orientation = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        region.insert(db.DBox(left, bottom, left + width, bottom + height).to_itype(0.001))
        macros += 1
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    keepouts = 0
    if blockages:
        for match in re.finditer(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockages.group(0)):
            left, bottom, right, top = (int(value) / units for value in match.groups())
            region.insert(db.DBox(left, bottom, right, top).to_itype(0.001))
            keepouts += 1
    region.merge()
    return region, macros, keepouts, units


if args.def_file:
    region, macros, keepouts, units = blocked_region(args.def_file, args.lef)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    open(args.def_file).read())
    left, bottom, right, top = (int(value) / units for value in die.groups())
    width, height = (right - left) / grid[0], (top - bottom) / grid[1]
    under = set()
    for column in range(grid[0]):
        for row in range(grid[1]):
            box = db.DBox(left + column * width, bottom + row * height,
                          left + (column + 1) * width, bottom + (row + 1) * height).to_itype(0.001)
            if (db.Region(box) - region).is_empty():
                under.add((column, row))
    open_windows = {(column, row) for column in range(grid[0]) for row in range(grid[1])} - covered
    print(f"{len(under)} windows lie wholly under the {macros} macros or the {keepouts} keep-out; "
          f"{len(under & covered)} of them covered")
    print(f"{len(open_windows)} windows not covered: {len(open_windows & under)} under a macro or the keep-out, "
          f"{len(open_windows - under)} elsewhere; {len(covered - under)} of the {total - len(under)} other windows "
          f"covered ({100.0 * len(covered - under) / (total - len(under)):.1f}%)")
    print("not covered elsewhere (column, row): "
          + " ".join(f"{column},{row}" for column, row in sorted(open_windows - under)))
print(f"die: {grid[0]} x {grid[1]} = {total} windows of {args.pitch:g} um; {len(covered)} covered, "
      f"{wanted} wanted")
if args.table:
    with open(args.table, "w") as file:
        file.write("# Written by drc_windows.py: draw, window file, column, row\n")
        file.write("\n".join(lines) + "\n")
sys.exit(0 if len(covered) >= wanted else 3)
