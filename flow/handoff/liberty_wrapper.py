#!/usr/bin/env python3
# ============================================================================
# liberty_wrapper.py : wrapper netlist and port budgets for a model
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--sdc", required=True, help="write_sdc of the flat session")
parser.add_argument("--references", required=True)
parser.add_argument("--verilog", required=True)
parser.add_argument("--out-sdc", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Model ports
# ----------------------------------------------------------------------------

text = open(args.model).read()
cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
if not cell:
    sys.exit(f"{args.model}: no cell")
cell_name = cell.group(1)
types = {}
for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
    bit_from = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
    bit_to = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
    types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))

body = text[cell.end():]
ports = []
buses = set()
for match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;'
                         r'\s*direction\s*:\s*(\w+)\s*;', body):
    name, bus_type, direction = match.groups()
    if bus_type not in types:
        sys.exit(f"{args.model}: bus {name} has no type {bus_type}")
    ports.append((name, direction, types[bus_type]))
    buses.add(name)
for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', body):
    name, direction = match.groups()
    if "[" in name:
        if name.split("[")[0] not in buses:
            sys.exit(f"{args.model}: bit {name} outside a bus")
        continue
    ports.append((name, direction, None))
if not ports:
    sys.exit(f"{args.model}: no ports")

# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------

with open(args.verilog, "w") as file:
    file.write(f"// Written by liberty_wrapper.py from {args.model}\n")
    file.write(f"module {cell_name}_wrapper (\n")
    file.write(",\n".join(f"    {name}" for name, _, _ in ports) + ");\n")
    for name, direction, bits in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        file.write(f"  {direction} {width}{name};\n")
    file.write(f"  {cell_name} u_model (\n")
    file.write(",\n".join(f"    .{name}({name})" for name, _, _ in ports) + ");\n")
    file.write("endmodule\n")

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

arrivals = {}
with open(args.references) as file:
    for line in file:
        if line.startswith("#") or line.startswith("pin\t"):
            continue
        pin, clock, early, late = line.rstrip("\n").split("\t")
        arrivals[pin] = {"-min": float(early), "-max": float(late)}

commands = []
with open(args.sdc) as file:
    pending = ""
    for line in file:
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(pending + line)
        pending = ""

# Commands on the block's own pins and cells have no object in the wrapper.
# They are kept as comments, so that the check shows what it left out.
inside = re.compile(r"\[get_(pins|cells|nets|lib_cells|lib_pins)\b")
reference = re.compile(r"\s-reference_pin \[get_pins \{([^}]+)\}\]")
kept = []
dropped = []
for command in commands:
    words = command.split()
    if not words or words[0].startswith("#") or words[0] == "current_design":
        continue
    verb = words[0]
    if verb == "set_driving_cell":
        sys.exit(f"{args.sdc}: set_driving_cell is left in the constraints")

    # The model's clock-to-output arcs already carry the late derate, so
    # the wrapper derates nothing.
    if verb == "set_timing_derate":
        dropped.append(command)
        continue
    # An input leaves the reference pin's arrival late, and an output must
    # arrive that much before it. A delay without -min or -max stands for
    # both, and each side takes its own arrival.
    match = reference.search(command) if verb in ("set_input_delay", "set_output_delay") else None
    if match:
        if match.group(1) not in arrivals:
            sys.exit(f"{args.sdc}: no arrival for reference pin {match.group(1)}")
        sides = [side for side in ("-min", "-max") if side in words] or ["-min", "-max"]
        rest = reference.sub("", command).split(None, 2)[2]
        for side in sides:
            arrival = arrivals[match.group(1)][side]
            delay = float(words[1]) + (arrival if verb == "set_input_delay" else -arrival)
            flag = "" if side in words else f"{side} "
            kept.append(f"{verb} {delay:.6f} {flag}{rest}")
        continue
    if inside.search(command):
        dropped.append(command)
        continue
    kept.append(command)

with open(args.out_sdc, "w") as file:
    file.write(f"# Written by liberty_wrapper.py from {args.sdc}\n")
    file.write("\n".join(kept) + "\n")
    for command in dropped:
        file.write(f"# left out: {command}\n")
print(f"{args.out_sdc}: {len(kept)} commands kept, {len(dropped)} derates or commands on inner objects left out")
