#!/usr/bin/env python3
# ============================================================================
# liberty_bad.py : model copy with one arc's delay scaled
# ============================================================================

import argparse
import re
import sys

import liberty_text

parser = argparse.ArgumentParser()
parser.add_argument("recipe")
parser.add_argument("model")
parser.add_argument("out")
args = parser.parse_args()

recipe = {}
with open(args.recipe) as file:
    for number, line in enumerate(file, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{args.recipe}:{number}: expected a key and a value")
        recipe[words[0]] = words[1]
for key in ("pin", "related", "scale"):
    if key not in recipe:
        sys.exit(f"{args.recipe}: no {key}")
scale = float(recipe["scale"])

text = open(args.model).read()


def group_end(text, start):
    try:
        return liberty_text.group_end(text, start)
    except ValueError:
        sys.exit(f"{args.model}: unbalanced group")


pin = re.search(r'\bpin\s*\(\s*"' + re.escape(recipe["pin"]) + r'"\s*\)\s*\{', text)
if not pin:
    sys.exit(f"{args.model}: no pin {recipe['pin']}")
pin_end = group_end(text, pin.start())

# The arc is the timing group of that pin whose related pin matches.
arc = None
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
    start = pin.start() + timing.start()
    end = group_end(text, start)
    if re.search(r'related_pin\s*:\s*"' + re.escape(recipe["related"]) + r'"\s*;', text[start:end]):
        arc = (start, end)
        break
if arc is None:
    sys.exit(f"{args.model}: pin {recipe['pin']} has no arc from {recipe['related']}")

scaled = 0


def scale_table(match):
    global scaled
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda value: f"{float(value.group()) * scale:.5f}", match.group(2))
    scaled += 1
    return match.group(1) + numbers + match.group(3)


block = text[arc[0]:arc[1]]
block = re.sub(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{.*?values\s*\()(.*?)(\))", scale_table, block, flags=re.S)
if scaled == 0:
    sys.exit(f"{args.model}: arc {recipe['related']} to {recipe['pin']} has no delay table")

with open(args.out, "w") as file:
    file.write(f"/* Written by liberty_bad.py: {recipe['related']} to {recipe['pin']} delay scaled by {scale} */\n")
    file.write(text[:arc[0]] + block + text[arc[1]:])
print(f"{args.out}: {scaled} delay tables of {recipe['related']} to {recipe['pin']} scaled by {scale}")
