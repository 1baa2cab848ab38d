#!/usr/bin/env python3
# ============================================================================
# liberty_finish.py : notes and supply pins for a timing model
# ============================================================================

import argparse
import os
import re
import sys

from liberty_text import group_end, interpolate, numbers

parser = argparse.ArgumentParser()
parser.add_argument("raw")
parser.add_argument("out")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--estimated", required=True, help="ports with arcs through the SRAMs")
parser.add_argument("--supplies", required=True)
parser.add_argument("--arcs", help="derated port arcs of the flat block")
parser.add_argument("--loads", help="SDC of the model session, for the output loads")
parser.add_argument("--analysis", choices=("late", "early"), help="which clock-to-output delay the model carries")
parser.add_argument("--writer-arcs", action="store_true", help="keep the model writer's own arcs, as in release 1.0")
args = parser.parse_args()
if args.writer_arcs == bool(args.arcs and args.loads and args.analysis):
    sys.exit("give either --arcs, --loads and --analysis, or --writer-arcs")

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
# Port arcs
# ----------------------------------------------------------------------------

def read_arcs(path):
    arcs = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or line.startswith("port\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: unparsed line")
            port, _, check, transition, clock, value = fields
            arcs[(port, check, transition, clock)] = float(value)
    if not arcs:
        sys.exit(f"{path}: no arcs")
    return arcs


def read_loads(path):
    loads = {}
    pattern = re.compile(r"^set_load -pin_load ([-\d.eE]+) \[get_ports \{([^}]+)\}\]$")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
    return loads


def block_end(text, start):
    try:
        return group_end(text, start)
    except ValueError:
        sys.exit(f"{args.raw}: unbalanced braces")


# The writer leaves the derates out of the input constraints and gives each
# output its latest clock-to-output delay only. Each constraint is replaced
# by the derated figure of the flat block. Each clock-to-output table is
# shifted so that it reads the flat block's latest (late model) or earliest
# (early model) arrival at the port's load, and keeps its slope. The table's
# index is the total capacitance of the output net: the writer gives the
# output pin the capacitance that the block itself puts on the port's net
# (its wire and pins), and a timer adds that pin capacitance to the load
# outside. The table is therefore read at the port's load plus the pin's
# capacitance, the point at which a top reads it.
# A port whose only setup bound is a max delay without clock latency (the
# asynchronous resets) gets its constraint without the capture clock's
# latency, which reads the same slack under that bound and a pessimistic one
# under a clocked budget.
def correct_arcs(text, arcs, loads):
    used = set()
    changed = 0
    output = []
    position = 0
    pin_pattern = re.compile(r'\bpin\("([^"]+)"\)\s*\{')
    for pin in pin_pattern.finditer(text):
        if pin.start() < position:
            continue
        end = block_end(text, pin.start())
        port = pin.group(1)
        body = text[pin.end():end]
        capacitance = re.match(r"\s*direction\s*:\s*\w+\s*;\s*capacitance\s*:\s*([-\d.eE]+)\s*;", body)
        pin_capacitance = float(capacitance.group(1)) if capacitance else None
        pieces = []
        cursor = 0
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            timing_end = block_end(body, timing.start())
            group = body[timing.start():timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    clocked = (port, check, transition, related)
                    unclocked = (port, check, transition, f"{related}/unclocked")
                    if clocked in arcs and unclocked in arcs:
                        sys.exit(f"{port}: {check} {transition} is bounded both with and without clock latency")
                    key = clocked if clocked in arcs else unclocked
                    if key not in arcs:
                        sys.exit(f"{port}: the writer has a {check} {transition} arc to {related}, flat timing none")
                    table = re.search(transition + r"_constraint\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\);\s*\}", group)
                    if not table or table.group(1) != "scalar":
                        sys.exit(f"{port}: {check} {transition} constraint is not a scalar")
                    group = group[:table.start(2)] + f"{arcs[key]:.5f}" + group[table.end(2):]
                    used.add(key)
                    changed += 1
            elif kind == "rising_edge":
                if port not in loads:
                    sys.exit(f"{port}: no set_load in {args.loads}")
                if pin_capacitance is None:
                    sys.exit(f"{port}: output pin without a capacitance")
                total_load = loads[port] + pin_capacitance
                for transition in ("rise", "fall"):
                    key = (port, args.analysis, transition, related)
                    if key not in arcs:
                        sys.exit(f"{port}: the writer has a {transition} clock-to-output arc from {related}, flat timing none")
                    table = re.search(r"cell_" + transition + r"\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);",
                                      group)
                    if not table:
                        sys.exit(f"{port}: cell_{transition} is not a table of load")
                    values = numbers(table.group(2))
                    shift = arcs[key] - interpolate(numbers(table.group(1)), values, total_load)
                    shifted = ",".join(f"{value + shift:.5f}" for value in values)
                    group = group[:table.start(2)] + shifted + group[table.end(2):]
                    used.add(key)
                    used.add((port, "early" if args.analysis == "late" else "late", transition, related))
                    changed += 1
            else:
                sys.exit(f"{port}: timing type {kind} is not handled")
            pieces.append(body[cursor:timing.start()] + group)
            cursor = timing_end
        pieces.append(body[cursor:])
        output.append(text[position:pin.end()] + "".join(pieces))
        position = end
    output.append(text[position:])
    missing = sorted(set(arcs) - used)
    if missing:
        sys.exit(f"{len(missing)} flat arcs have no arc in the model, first {missing[0]}")
    return "".join(output), changed


corrected = 0
if args.arcs:
    text, corrected = correct_arcs(text, read_arcs(args.arcs), read_loads(args.loads))
    library = re.search(r"\blibrary\s*\(\s*(\w+)\s*\)", text)
    if not library:
        sys.exit(f"{args.raw}: no library name")
    text = text[:library.start(1)] + f"{library.group(1)}_{args.analysis}" + text[library.end(1):]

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
if args.writer_arcs:
    notes[4:4] = ["Arcs as the model writer gives them: inputs without derates, and each",
                  "output with its latest clock-to-output delay only.", ""]
else:
    use = "setup" if args.analysis == "late" else "hold"
    notes[4:4] = [f"{args.analysis.capitalize()} model, for {use} analysis: each output carries its "
                  f"{'latest' if args.analysis == 'late' else 'earliest'}",
                  "clock-to-output delay, and each input the derated setup and hold",
                  f"constraints of the flat block ({corrected} arcs taken from flat timing).", ""]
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
print(f"{args.out}: {len(supplies)} supply pins, {len(estimated)} ports through the SRAMs, "
      f"{corrected} arcs from flat timing")
