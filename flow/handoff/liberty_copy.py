#!/usr/bin/env python3
# ============================================================================
# liberty_copy.py : run-time copies of the SDC and sequential cells
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=("sdc", "seq"))
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()

with open(args.source) as file:
    lines = file.readlines()


# write_timing_model adds the delay of the clock port's driving cell to every
# arc, so the models are written from an SDC without set_driving_cell. A
# continued command would leave a fragment behind, so it stops the copy.
def without_driving_cell():
    kept = []
    for number, line in enumerate(lines, 1):
        if not re.match(r"^\s*set_driving_cell\b", line):
            kept.append(line)
        elif line.rstrip().endswith("\\"):
            sys.exit(f"{args.source}:{number}: continued set_driving_cell")
        else:
            kept.append(f"# {line.strip()} (left out for the timing model)\n")
    return kept, "set_driving_cell commands", "# {}\n"


# With SE held at 1 in shift, the timer finds the condition on the clock
# gate's CLK to GCLK arc false and passes no rising edge, which leaves about
# 4,100 registers unclocked. The condition is dropped from that arc only, so
# pulse width, power and function stay as the kit has them.
def ungated():
    condition = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
    opener = re.compile(r"^\s*(\w+)\s*\(\s*(\S*?)\s*\)\s*\{")
    groups = []
    kept = []
    for line in lines:
        if condition.match(line) and groups[-2:] == [("pin", "GCLK"), ("timing", "")]:
            continue
        match = opener.match(line)
        if match:
            groups.append((match.group(1), match.group(2)))
        for _ in range(line.count("}")):
            if groups:
                groups.pop()
        kept.append(line)
    return kept, "clock gate conditions", "/* {} */\n"


kept, what, header = without_driving_cell() if args.kind == "sdc" else ungated()
changed = len(lines) - len(kept) if args.kind == "seq" else sum(a != b for a, b in zip(lines, kept))
if not changed:
    sys.exit(f"{args.source}: no {what} found")
with open(args.out, "w") as file:
    file.write(header.format(f"Written by liberty_copy.py from {args.source}: {changed} {what} left out"))
    file.writelines(kept)
print(f"{args.out}: {changed} {what} left out")
