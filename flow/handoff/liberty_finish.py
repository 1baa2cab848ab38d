#!/usr/bin/env python3
# ============================================================================
# liberty_finish.py : notes and supply pins for a timing model
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("raw")
parser.add_argument("out")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--estimated", required=True, help="ports with arcs through the SRAMs")
parser.add_argument("--supplies", required=True)
args = parser.parse_args()

text = open(args.raw).read()
estimated = open(args.estimated).read().split()
supplies = [line.split() for line in open(args.supplies) if line.strip()]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# write_timing_model lists the supply ports as plain inputs, which a top
# would see as signal pins. They become pg_pin groups of their own.
voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
if not voltage:
    sys.exit(f"{args.raw}: no nom_voltage")
maps = []
for supply, direction in supplies:
    pin = re.compile(r'\n(\s*)pin\("' + re.escape(supply) + r'"\)\s*\{\s*direction\s*:\s*input\s*;'
                     r'\s*capacitance\s*:\s*[\d.]+\s*;\s*\}')
    match = pin.search(text)
    if not match:
        sys.exit(f"{args.raw}: no plain pin for supply {supply}")
    level = voltage.group(1) if direction == "power" else "0"
    kind = f"primary_{direction}"
    indent = match.group(1)
    text = text[:match.start()] + (f'\n{indent}pg_pin("{supply}") {{\n{indent}  voltage_name : {supply};\n'
                                   f'{indent}  pg_type : {kind};\n{indent}}}') + text[match.end():]
    maps.append(f"  voltage_map ({supply}, {level});\n")
text = text[:voltage.end()] + "\n" + "".join(maps) + text[voltage.end():]

# The writer leaves the semicolon off the cell area.
text = re.sub(r"(\n\s*area\s*:\s*[\d.]+)\s*\n", r"\1;\n", text)

# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------

notes = [
    "Written by liberty_model.tcl (OpenSTA write_timing_model) and liberty_finish.py.",
    f"hameln_rlt, mode {args.mode}, corner {args.corner}.",
    f"Constraints: {os.path.relpath(args.sdc)}, without set_driving_cell.",
    f"Parasitics: {os.path.relpath(args.spef)}.",
    "",
    "The fakeram_256x128 and fakeram_256x64 macros have a typical view only.",
]
if estimated:
    notes.append(f"Every arc on these {len(estimated)} ports passes through them, so its value is")
    notes.append(f"an estimate at {args.corner}:")
    line = ""
    for port in estimated:
        if len(line) + len(port) > 70:
            notes.append(line.rstrip())
            line = ""
        line += port + " "
    notes.append(line.rstrip())
else:
    notes.append("Every path through them starts and ends at a register inside the")
    notes.append("block, and no port reaches them through logic alone, so no arc of")
    notes.append(f"this model passes through them and none is an estimate at {args.corner}.")
header = "/*\n" + "".join(f" * {note}".rstrip() + "\n" for note in notes) + " */\n"

with open(args.out, "w") as file:
    file.write(header + text)
print(f"{args.out}: {len(supplies)} supply pins, {len(estimated)} ports through the SRAMs")
