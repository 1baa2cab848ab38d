#!/usr/bin/env python3
# ============================================================================
# liberty_loads.py : each clock-to-output table of a finished model, read at
#                    the load a top gives it, against flat timing
# ============================================================================
#
# A timer reads an output's table at the total capacitance of the net: the
# load outside (set_load in the model session's SDC) plus the capacitance of
# the model's output pin. At that point each table must give the flat
# block's arrival that the model carries (latest for a late model, earliest
# for an early one) within --tolerance ps. Prints one FAIL line for each
# table that does not, and fails if no table was read.

import argparse
import re
import sys

from liberty_text import group_end, interpolate, numbers

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("--arcs", required=True, help="derated port arcs of the flat block")
parser.add_argument("--loads", required=True, help="SDC of the model session, for the output loads")
parser.add_argument("--analysis", required=True, choices=("late", "early"))
parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
parser.add_argument("--name", default="")
args = parser.parse_args()
name = args.name or args.model


def fail(message):
    sys.exit(f"FAIL {name}: {message}")


arcs = {}
with open(args.arcs) as file:
    for number, line in enumerate(file, 1):
        if line.startswith("#") or line.startswith("port\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{args.arcs}:{number}: unparsed line")
        port, direction, check, transition, clock, value = fields
        if direction == "output":
            arcs[(port, check, transition, clock)] = float(value)

loads = {}
load_pattern = re.compile(r"^set_load -pin_load ([-\d.eE]+) \[get_ports \{([^}]+)\}\]$")
for line in open(args.loads):
    match = load_pattern.match(line.strip())
    if match:
        for port in match.group(2).split():
            loads[port] = float(match.group(1))


def block_end(text, start):
    try:
        return group_end(text, start)
    except ValueError:
        fail("unbalanced braces")


text = open(args.model).read()
checked = 0
failed = 0
for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
    port = pin.group(1)
    end = block_end(text, pin.start())
    body = text[pin.end():end]
    if not re.match(r"\s*direction\s*:\s*output\s*;", body):
        continue
    capacitance = re.match(r"\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*([-\d.eE]+)\s*;", body)
    if not capacitance:
        fail(f"{port}: output pin without a capacitance")
    for timing in re.finditer(r"\btiming\(\)\s*\{", body):
        group = body[timing.start():block_end(body, timing.start())]
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            continue
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
        if port not in loads:
            fail(f"{port}: no set_load in {args.loads}")
        load = loads[port] + float(capacitance.group(1))
        for transition in ("rise", "fall"):
            key = (port, args.analysis, transition, related)
            if key not in arcs:
                fail(f"{port}: no {args.analysis} {transition} arrival from {related} in {args.arcs}")
            table = re.search(r"cell_" + transition + r"\(\w+\)\s*\{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);",
                              group)
            if not table:
                fail(f"{port}: cell_{transition} is not a table of load")
            value = interpolate(numbers(table.group(1)), numbers(table.group(2)), load)
            checked += 1
            if abs(value - arcs[key]) > args.tolerance:
                failed += 1
                print(f"FAIL {name} {port}: cell_{transition} from {related} reads {value:.2f} ps at "
                      f"{load:.3f} fF, flat {args.analysis} arrival {arcs[key]:.2f} ps")

if checked == 0:
    fail("no clock-to-output table read")
print(f"{name}: {checked} clock-to-output tables read at the port load plus the pin capacitance, {failed} off "
      f"by more than {args.tolerance} ps")
sys.exit(1 if failed else 0)
