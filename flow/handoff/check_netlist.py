# ============================================================================
# check_netlist.py : hand-off netlist ports against the RTL top
# ============================================================================

# Run as: python3 flow/handoff/check_netlist.py --design design.json
#         --netlist FILE --lvs-netlist FILE --models FILE...

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from verdict import fail, passed, verdict  # noqa: E402

SUPPLIES       = {"VDD", "VSS"}
PHYSICAL       = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION    = re.compile(r"^\s*(input|output|inout)\b(.*)$")
PORT           = re.compile(r"^\s*(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;\s*$")
RTL_PORT       = re.compile(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$")
INSTANCE       = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
YOSYS_SECONDS  = 600


def describe(port):
    direction, msb, lsb = port
    return "%s [%d:%d]" % (direction, msb, lsb)


# ----------------------------------------------------------------------------
# RTL ports
# ----------------------------------------------------------------------------

def rtl_ports(design_path, models):
    with open(design_path) as handle:
        design = json.load(handle)
    top = design["top"]
    script = "read_verilog -lib %s; read_slang --threads 1 --top %s %s; portlist %s" % (
        " ".join(models), top, " ".join(design["files"] + design.get("inc", [])), top)
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=YOSYS_SECONDS)
    if result.returncode != 0:
        tail = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if "ERROR" in line]
        raise RuntimeError("yosys failed on the RTL of %s: %s" % (top, "; ".join(tail[:3])))
    ports = collections.OrderedDict()
    inside = False
    for line in result.stdout.splitlines():
        if line == "module %s" % top:
            inside = True
            continue
        if not inside:
            continue
        if not line.strip():
            break
        match = RTL_PORT.match(line)
        if not match:
            raise RuntimeError("unread line in the port list of %s: %s" % (top, line))
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, int(msb), int(lsb))
    if not ports:
        raise RuntimeError("yosys listed no port of %s" % top)
    return top, ports


# ----------------------------------------------------------------------------
# Netlist ports and instances
# ----------------------------------------------------------------------------

def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if modules != [top]:
        raise RuntimeError("%s holds the modules %s, only %s wanted" % (path, modules, top))
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = collections.OrderedDict()
    for line_number, line in enumerate(text.splitlines(), 1):
        match = DECLARATION.match(line)
        if not match:
            continue
        declared = PORT.match(match.group(2))
        if not declared:
            raise RuntimeError("%s:%d: unread port declaration: %s" % (path, line_number, line.strip()))
        msb, lsb, name = declared.groups()
        if name in ports:
            raise RuntimeError("%s:%d: %s declared twice" % (path, line_number, name))
        ports[name] = (match.group(1), int(msb or 0), int(lsb or 0))
    undeclared = [name for name in listed if name not in ports]
    unlisted = [name for name in ports if name not in listed]
    if undeclared or unlisted:
        fail("%s: ports listed but not declared %s, declared but not listed %s"
             % (path, undeclared[:5], unlisted[:5]))
    cells = collections.Counter()
    supplied = 0
    for match in INSTANCE.finditer(text[header.end():]):
        cells[match.group(1)] += 1
        if re.search(r"\.VDD\(\s*VDD\s*\)", match.group(3)) and re.search(r"\.VSS\(\s*VSS\s*\)", match.group(3)):
            supplied += 1
    return ports, cells, supplied


def compare(label, found, wanted, added=""):
    missing = [name for name in wanted if name not in found]
    extra = [name for name in found if name not in wanted]
    differ = ["%s %s, RTL %s" % (name, describe(found[name]), describe(wanted[name]))
              for name in wanted if name in found and found[name] != wanted[name]]
    if missing:
        fail("%s: %d RTL ports missing: %s" % (label, len(missing), " ".join(missing[:8])))
    if extra:
        fail("%s: %d ports not in the RTL: %s" % (label, len(extra), " ".join(extra[:8])))
    if differ:
        fail("%s: %d ports differ in direction or width: %s" % (label, len(differ), "; ".join(differ[:6])))
    if not (missing or extra or differ):
        bits = sum(abs(msb - lsb) + 1 for _, msb, lsb in wanted.values())
        passed("%s: %d ports (%d bits), names, directions and widths as the RTL%s"
               % (label, len(wanted), bits, added))


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lvs-netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
arguments = parser.parse_args()

try:
    top, rtl = rtl_ports(arguments.design, arguments.models)
    print("      RTL top %s, %d ports" % (top, len(rtl)))
    simulation = netlist_ports(arguments.netlist, top)
    lvs = netlist_ports(arguments.lvs_netlist, top)
except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
    fail(str(error))
    verdict("check_netlist")

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

compare("simulation netlist", simulation[0], rtl)
with_supplies = collections.OrderedDict(rtl)
for name in sorted(SUPPLIES):
    with_supplies[name] = ("inout", 0, 0)
compare("LVS netlist", lvs[0], with_supplies, " with VDD and VSS")

# Physical-only cells and supply pins
simulation_cells, lvs_cells = simulation[1], lvs[1]
physical = sum(count for cell, count in lvs_cells.items() if PHYSICAL.match(cell))
stray = sum(count for cell, count in simulation_cells.items() if PHYSICAL.match(cell))
logic = sum(simulation_cells.values())
if stray:
    fail("simulation netlist holds %d fill, tap or decap cells" % stray)
elif physical == 0:
    fail("LVS netlist holds no fill, tap or decap cell")
elif sum(lvs_cells.values()) != logic + physical or lvs_cells - simulation_cells != collections.Counter(
        {cell: count for cell, count in lvs_cells.items() if PHYSICAL.match(cell)}):
    fail("LVS netlist has %d instances, simulation %d and %d fill, tap or decap cells"
         % (sum(lvs_cells.values()), logic, physical))
else:
    passed("simulation netlist %d instances, LVS netlist adds %d fill, tap and decap cells" % (logic, physical))
if lvs[2] != sum(lvs_cells.values()):
    fail("LVS netlist: %d of %d instances tie VDD and VSS" % (lvs[2], sum(lvs_cells.values())))
else:
    passed("LVS netlist: every instance ties VDD and VSS")

verdict("check_netlist")
