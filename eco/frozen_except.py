# ============================================================================
# frozen_except.py : [frozen] table of an ECO release's sign-off
# ============================================================================

# Run as: python3 eco/frozen_except.py --report build/eco/1.1/patch_report.txt
#         --config signoff/hameln_rlt_eco.toml [--start ODB --tree ring
#         --reason TEXT]
# Rewrites the table between the config's generated-table markers.

import argparse
import re
import sys

BEGIN = "# ---- [frozen] written by eco/frozen_except.py ----\n"
END = "# ---- end of the written table ----\n"

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--start", default="build/flow/results/asap7/hameln_rlt/eco/6_final.odb")
parser.add_argument("--tree", default="ring")
parser.add_argument("--reason", default="the corrected-error interrupt adds scan flops on ring_clk leaves and"
                    " replaces the next-state cones of six ring registers, whose old gates are swept; every"
                    " other cell keeps its place and master")
args = parser.parse_args()

removed, flops = [], []
with open(args.report) as report:
    for line in report:
        words = line.split()
        if len(words) == 3 and words[0] == "removed" and words[1] != "by":
            removed.append(words[1])
        elif len(words) == 3 and words[0] == "added" and words[2].startswith("SDFH"):
            flops.append(words[1])
if not removed or not flops:
    sys.exit(f"frozen_except.py: {args.report} lists no removed cell or no new flop")


# A flop goes by its register's name and a wildcard, which covers its bits
registers = sorted({re.split(r"\\\[|\$", name)[0] + "*" for name in flops})


def names(items):
    return "".join(f'    "{name}",\n' for name in sorted(items))


table = (BEGIN
         + "[frozen]\n"
         + f'start  = "{args.start}"\n'
         + 'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
         + "except = [\n"
         + f"    # {len(flops)} new flops, new sinks of the {args.tree} tree\n" + names(registers)
         + f"    # {len(removed)} gates of the replaced cones, swept by the patch\n" + names(removed)
         + "]\n"
         + f'reason = "{args.reason}"\n'
         + END)

with open(args.config) as config:
    text = config.read()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    sys.exit(f"frozen_except.py: {args.config} needs one pair of table markers")
head, rest = text.split(BEGIN)
tail = rest.split(END)[1]
with open(args.config, "w") as config:
    config.write(head + table + tail)
print(f"frozen_except.py: {len(flops)} new flops and {len(removed)} swept gates excepted in {args.config}")
