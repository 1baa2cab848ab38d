#!/usr/bin/env python3
# ============================================================================
# pin_table.py : the signal pins of the abstract, by port group, as the table
#                of the integration notes gives them
# ============================================================================
#
# Reads the abstract (LEF) that make handoff writes and prints, for each
# group of ports, the edge, layer, number of pins and the range of their
# centres along the edge from the die origin (y on the west and east edges,
# x on the south and north edges), in um. Fails on a signal pin that no
# group takes, on a group with no pin, and on a group whose pins lie on more
# than one edge or layer.

import argparse
import re
import sys

GROUPS = [
    ("``s_axis_tdata``", [r"s_axis_tdata\[\d+\]"]),
    ("``s_axis_tuser``", [r"s_axis_tuser\[\d+\]"]),
    ("``s_axis_tvalid``, ``tlast``, ``tready``", [r"s_axis_tvalid", r"s_axis_tlast", r"s_axis_tready"]),
    ("``lookup_rsp_offsets``", [r"lookup_rsp_offsets\[\d+\]"]),
    ("``lookup_req_group``", [r"lookup_req_group\[\d+\]"]),
    ("``lookup_req_*``, ``lookup_rsp_*`` handshake", [r"lookup_req_valid", r"lookup_req_ready",
                                                     r"lookup_rsp_valid", r"lookup_rsp_ready"]),
    ("``scan_in``", [r"scan_in\[\d+\]"]),
    ("``scan_en``", [r"scan_en"]),
    ("``scan_out``", [r"scan_out\[\d+\]"]),
    ("``clk``", [r"clk"]),
    ("``rst_n``", [r"rst_n"]),
    ("``ring_clk``", [r"ring_clk"]),
    ("``ring_in_*``", [r"ring_in_\w+(\[\d+\])?"]),
    ("``ring_out_*``", [r"ring_out_\w+(\[\d+\])?"]),
    ("``ring_rst_n``", [r"ring_rst_n"]),
    ("``irq``", [r"irq"]),
]

parser = argparse.ArgumentParser()
parser.add_argument("lef")
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    sys.exit(f"FAIL pin_table: {args.lef} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
    name, body = match.group(1), match.group(2)
    if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
        continue
    layer = re.search(r"LAYER\s+(\S+)\s*;", body)
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    if not layer or not rect:
        sys.exit(f"FAIL pin_table: pin {name} has no layer or shape")
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if x0 <= 0.0:
        edge, position = "West", y
    elif x1 >= width:
        edge, position = "East", y
    elif y0 <= 0.0:
        edge, position = "South", x
    elif y1 >= height:
        edge, position = "North", x
    else:
        sys.exit(f"FAIL pin_table: pin {name} lies on no edge")
    pins[name] = (edge, layer.group(1), position)

if not pins:
    sys.exit(f"FAIL pin_table: {args.lef} has no signal pin")

rows = []
taken = set()
for label, patterns in GROUPS:
    members = [name for name in pins if any(re.fullmatch(pattern, name) for pattern in patterns)]
    members = [name for name in members if name not in taken]
    if not members:
        sys.exit(f"FAIL pin_table: no pin for {label}")
    taken.update(members)
    places = {(pins[name][0], pins[name][1]) for name in members}
    if len(places) != 1:
        sys.exit(f"FAIL pin_table: {label} lies on {sorted(places)}")
    edge, layer = places.pop()
    positions = sorted(pins[name][2] for name in members)
    span = f"{positions[0]:.3f}" if len(positions) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
    rows.append((label, edge, layer, str(len(members)), span))

left = sorted(set(pins) - taken)
if left:
    sys.exit(f"FAIL pin_table: {len(left)} pins in no group, first {left[0]}")

widths = [max(len(row[column]) for row in rows + [("Ports", "Edge", "Layer", "Pins", "Position um")])
          for column in range(5)]
rule = "  ".join("=" * width for width in widths)
print(f".. Written by flow/handoff/pin_table.py from {args.lef}: {len(pins)} signal pins")
print(rule)
print("  ".join(title.ljust(width) for title, width in zip(("Ports", "Edge", "Layer", "Pins", "Position um"),
                                                         widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
