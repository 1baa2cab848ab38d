# ============================================================================
# patch.py : changed cones copied into the routed base database
# ============================================================================

# Run as: openroad -python -exit eco/patch.py -- --odb IN --netlist 1_2_yosys.v
#         --changed changed.txt --platform DIR --work DIR --out patched.odb
#         --verilog patched.v --report patch_report.txt
#         [--prefix eco11_ --anchor u_ring. --clock ring_clk]

import argparse
import collections
import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SITE_RADII = (20, 40, 60)

# The release names the prefix of new gates and nets, the unit whose scan
# flops anchor the new cells, and the clock port of the new flops.
parser = argparse.ArgumentParser()
for option in ("odb", "netlist", "changed", "platform", "work", "out", "verilog", "report"):
    parser.add_argument("--" + option, required=True)
parser.add_argument("--prefix", default="eco11_")
parser.add_argument("--anchor", default="u_ring.")
parser.add_argument("--clock", default="ring_clk")
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
os.makedirs(args.work, exist_ok=True)
PREFIX = args.prefix


def fail(message):
    print(f"patch.py: ERROR: {message}", flush=True)
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def centre(shape):
    box = shape.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# ----------------------------------------------------------------------------
# Release netlist and the registers to patch
# ----------------------------------------------------------------------------

libs, ports, logic = netlist.cell_library(args.platform, args.work)
graph = netlist.Graph(netlist.read(args.netlist, libs, args.work, "release"), ports)
registers = {netlist.register_key(name): name for name, cell in graph.cells.items()
             if re.match(r"DFFHQNx\d_", cell["type"])}

changed, new, renamed = [], [], {}
for line in open(args.changed):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "renamed":
        renamed[fields[3]] = fields[1]
    elif fields[0] in ("changed", "undecided"):
        changed.append(fields[1])
    elif fields[0] == "new":
        new.append(fields[1])
    else:
        fail(f"unread line in {args.changed}: {line.strip()}")
if not changed and not new:
    fail(f"{args.changed} names no register")
for key in changed + new:
    if key not in registers:
        fail(f"register {key} is not in {args.netlist}")

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.odb)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

cut_cells = {}
for inst in block.getInsts():
    if inst.getMaster().getName() not in logic:
        cut_cells[netlist.register_key(plain(inst.getName()))] = inst
for key in changed:
    if renamed.get(key, key) not in cut_cells:
        fail(f"changed register {key} is not in {args.odb}")
for key in new:
    if key in cut_cells:
        fail(f"new register {key} is already in {args.odb}")

added, removed, redriven = [], [], []
touched = set()
created_nets = []


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"unknown master {name}")
    return found


def new_net(name):
    name = PREFIX + escaped(name)
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet.create(block, name)
    created_nets.append(name)
    return net


def new_inst(master_name, name):
    if block.findInst(name) is not None:
        fail(f"cell {name} exists already")
    inst = odb.dbInst.create(block, master(master_name), name)
    added.append((name, master_name))
    return inst


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getMaster().getName()} has no pin {pin}")
    iterm.connect(net)
    touched.add(net.getName())


# ----------------------------------------------------------------------------
# Anchor unit
# ----------------------------------------------------------------------------

unit_flops = [inst for inst in block.getInsts()
              if inst.getName().startswith(args.anchor) and inst.getMaster().getName().startswith("SDFH")]
if not unit_flops:
    fail(f"no scan flop of {args.anchor}")
unit_x = sum(centre(inst)[0] for inst in unit_flops) / len(unit_flops)
unit_y = sum(centre(inst)[1] for inst in unit_flops) / len(unit_flops)


def distance(inst, x, y):
    inst_x, inst_y = centre(inst)
    return math.hypot(inst_x - x, inst_y - y)


# The clock port behind a clock net, through the buffers and inverters of
# its tree. A net behind a clock gate or any other cell has none.
def clock_port(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports_in = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports_in:
            return ports_in[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
            return None
        source = drivers[0].getInst().findITerm("A")
        net = source.getNet() if source is not None else None
    return None


# The tree's leaf buffers are the drivers of the anchor flops' clock pins,
# taken from the flops on the release's clock alone.
leaves = {}
for inst in unit_flops:
    net = inst.findITerm("CLK").getNet()
    if clock_port(net) != args.clock:
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("BUF"):
        fail(f"clock net {net.getName()} of {inst.getName()} has no single leaf buffer")
    leaves[drivers[0].getName()] = drivers[0]
if not leaves:
    fail(f"no flop of {args.anchor} is clocked by {args.clock}")
leaf = min(leaves.values(), key=lambda inst: distance(inst, unit_x, unit_y))
clock_net = leaf.findITerm("Y").getNet()
clock_loads = len(clock_net.getITerms()) - 1

# The scan enable reaches the flops through the buffer tree of global
# routing, so the new flops join the leaf that serves the nearest anchor flop.
nearest_flop = min(unit_flops, key=lambda inst: distance(inst, unit_x, unit_y))
scan_enable = nearest_flop.findITerm("SE").getNet()
scan_loads = len(scan_enable.getITerms()) - 1

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------

# Each new flop is a scan flop of the synthesized drive and threshold
# voltage, as scan_swap.tcl makes them, with SI looped to its own QN until
# the chains are stitched again. The flops keep their synthesized names.
new_flops = {}
for key in new:
    name = registers[key]
    cell = graph.cells[name]
    drive, vt = re.match(r"DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$", cell["type"]).groups()
    inst = new_inst(f"SDFHx{drive}_ASAP7_75t_{vt}", escaped(name))
    output = new_net(graph.names[cell["connections"]["QN"][0]])
    connect(inst, "QN", output)
    connect(inst, "SI", output)
    connect(inst, "SE", scan_enable)
    connect(inst, "CLK", clock_net)
    new_flops[key] = inst

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Walk back from each D pin through plain logic. A cone ends at register,
# clock gate and SRAM outputs, which the database has under the same names,
# and at ports.
cone = set()
pending = [graph.cells[registers[key]]["connections"]["D"][0] for key in changed + new]
seen = set()
while pending:
    bit = pending.pop()
    if bit in seen or isinstance(bit, str):
        continue
    seen.add(bit)
    driver, _ = graph.driver.get(bit, (None, None))
    if driver is None:
        fail(f"net {graph.names.get(bit, bit)} of the release netlist has no driver")
    if driver != "port" and graph.cells[driver]["type"] in logic:
        cone.add(driver)
        for pin, bits in graph.cells[driver]["connections"].items():
            if ports[graph.cells[driver]["type"]][pin] == "input":
                pending += bits


# A port reaches the logic through the flow's port and hold buffers, which
# are followed while they are the net's only load.
def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"port {name} is not in the database")
    net = bterm.getNet()
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = loads[0].getInst().findITerm("Y").getNet()


cone_nets = {}


def net_of(bit):
    if bit in cone_nets:
        return cone_nets[bit]
    if isinstance(bit, str):
        fail(f"constant {bit} on a cone pin has no tie cell")
    driver, pin = graph.driver[bit]
    if driver == "port":
        net = port_net(pin)
    else:
        key = netlist.register_key(driver)
        inst = new_flops.get(key) or cut_cells.get(renamed.get(key, key))
        if inst is None:
            fail(f"leaf {driver} of the release netlist is not in the database")
        iterm = inst.findITerm(escaped(pin)) or inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getName()} has no pin {pin}")
        net = iterm.getNet()
        if net is None:
            net = new_net(graph.names[bit])
            iterm.connect(net)
    cone_nets[bit] = net
    return net


for name in sorted(cone):
    cell = graph.cells[name]
    inst = new_inst(cell["type"], PREFIX + escaped(name))
    for pin, bits in cell["connections"].items():
        if ports[cell["type"]][pin] == "output":
            bit = bits[0]
            if bit in seen:
                cone_nets[bit] = new_net(graph.names[bit])
                connect(inst, pin, cone_nets[bit])
for name in sorted(cone):
    cell = graph.cells[name]
    inst = block.findInst(PREFIX + escaped(name))
    for pin, bits in cell["connections"].items():
        if ports[cell["type"]][pin] == "input":
            connect(inst, pin, net_of(bits[0]))

# The changed registers take the new cones at D, and the new flops too.
for key in changed + new:
    inst = new_flops.get(key) or cut_cells[renamed.get(key, key)]
    iterm = inst.findITerm("D")
    old = iterm.getNet()
    net = net_of(graph.cells[registers[key]]["connections"]["D"][0])
    if old is not None:
        iterm.disconnect()
        touched.add(old.getName())
    iterm.connect(net)
    touched.add(net.getName())
    if key in changed:
        redriven.append((inst.getName(), old.getName() if old else "", net.getName()))

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates that drive nothing go, until none is left. Registers, macros, clock
# gates, tap, fill and decap cells are not plain logic and stay, and so do
# port buffers, clock tree cells and the new cells.
new_names = {name for name, _ in added}


def sweepable(inst):
    if inst.getName() in new_names or inst.getMaster().getName() not in logic:
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getBTerms() or net.getSigType() == "CLOCK":
            return False
        if iterm.isOutputSignal() and any(other.isInputSignal() for other in net.getITerms()):
            return False
    return True


# Nets and gates are taken by name. Set order follows the string hash of
# the process, and with it the destroy order and the reuse of freed ids.
removed_nets = []
candidates = set(touched)
while candidates:
    drivers = {}
    for name in sorted(candidates):
        net = block.findNet(name)
        if net is not None:
            drivers.update((iterm.getInst().getName(), iterm.getInst())
                           for iterm in net.getITerms() if iterm.isOutputSignal())
    candidates = set()
    for name in sorted(drivers):
        inst = drivers[name]
        if not sweepable(inst):
            continue
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst.destroy(inst)
        for net in nets:
            touched.add(net.getName())
            candidates.add(net.getName())
            if not net.getITerms() and not net.getBTerms():
                removed_nets.append(net.getName())
                odb.dbNet.destroy(net)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) > 1:
        fail(f"net {name} has {len(drivers)} drivers")
    if not drivers:
        fail(f"net {name} has no driver")

design.evalTclString("global_connect")

# ----------------------------------------------------------------------------
# Free sites near the anchor unit
# ----------------------------------------------------------------------------

# Fill and decap cells are removed before an ECO placement, so their sites
# count as free. Distances run from the anchor unit's centre to each site's.
anchors = {}
for net_name in sorted(touched):
    net = block.findNet(net_name)
    for iterm in net.getITerms() if net is not None else []:
        if iterm.getInst().getName() not in new_names:
            anchors[iterm.getInst().getName()] = iterm.getInst()
anchor_x = sum(centre(anchors[name])[0] for name in sorted(anchors)) / len(anchors)
anchor_y = sum(centre(anchors[name])[1] for name in sorted(anchors)) / len(anchors)

reach = max(SITE_RADII) * dbu
rows = [row for row in block.getRows() if abs(centre(row)[1] - unit_y) <= reach]
row_height = rows[0].getBBox().dy()
occupied = collections.defaultdict(list)
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().getType() == "CORE_SPACER" or inst.getPlacementStatus() == "UNPLACED" \
            or box.yMax() < unit_y - reach - row_height or box.yMin() > unit_y + reach + row_height:
        continue
    for y in range(box.yMin(), box.yMax(), row_height):
        occupied[y].append((box.xMin(), box.xMax()))

free = {radius: 0 for radius in SITE_RADII}
for row in rows:
    box = row.getBBox()
    site_width = row.getSite().getWidth()
    x0 = box.xMin()
    first = max(0, int((unit_x - reach - x0) // site_width))
    last = min(row.getSiteCount(), int((unit_x + reach - x0) // site_width) + 1)
    taken = bytearray(row.getSiteCount())
    for start, end in occupied.get(box.yMin(), []):
        for index in range(max(first, (start - x0) // site_width), min(last, -(-(end - x0) // site_width))):
            taken[index] = 1
    for index in range(first, last):
        if taken[index]:
            continue
        gap = math.hypot(x0 + (index + 0.5) * site_width - unit_x, centre(row)[1] - unit_y)
        for radius in SITE_RADII:
            if gap <= radius * dbu:
                free[radius] += 1
needed = sum(master(name).getWidth() for _, name in added) / site_width

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

design.writeDb(args.out)
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP")})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {args.verilog}")
with open(args.verilog) as file:
    text = file.read()
with open(args.verilog, "w") as file:
    file.write("// Generated by eco/patch.py (write_verilog)\n" + text)

surviving = sorted(name for name in touched if block.findNet(name) is not None)
rerouted = [name for name in surviving if name not in created_nets]
unit_box = [min(inst.getBBox().xMin() for inst in unit_flops), min(inst.getBBox().yMin() for inst in unit_flops),
            max(inst.getBBox().xMax() for inst in unit_flops), max(inst.getBBox().yMax() for inst in unit_flops)]
created = [name for name in created_nets if block.findNet(name) is not None]
lines = [
    "# Generated by eco/patch.py",
    f"# database {args.odb}",
    f"# netlist  {args.netlist}",
    f"cells added          {len(added):6d}  ({len(new_flops)} flops, {len(added) - len(new_flops)} cone gates)",
    f"cells removed        {len(removed):6d}",
    f"cones replaced       {len(redriven):6d}  (registers whose D pin takes a new cone)",
    f"flops new            {len(new_flops):6d}",
    f"nets created         {len(created):6d}",
    f"nets removed         {len(removed_nets):6d}",
    f"nets with new pins   {len(rerouted):6d}  (existing nets)",
    f"nets to route        {len(surviving):6d}  (created and existing)",
    f"anchor flops         {len(unit_flops):6d}  ({args.anchor})",
    f"anchor centre        {unit_x / dbu:.3f} {unit_y / dbu:.3f} um",
    f"anchor box           {' '.join(f'{value / dbu:.3f}' for value in unit_box)} um",
    f"new cells            unplaced, their connections centre on {anchor_x / dbu:.3f} {anchor_y / dbu:.3f} um"
    f" ({math.hypot(anchor_x - unit_x, anchor_y - unit_y) / dbu:.1f} um from the anchor centre)",
    f"clock leaf           {leaf.getName()} ({args.clock}), {distance(leaf, unit_x, unit_y) / dbu:.1f} um"
    f" from the anchor centre, {clock_loads} loads before, {len(clock_net.getITerms()) - 1} after",
    f"scan enable net      {scan_enable.getName()}, {scan_loads} loads before,"
    f" {len(scan_enable.getITerms()) - 1} after",
    f"sites needed         {needed:6.0f}",
] + [f"free sites {radius:3d} um    {free[radius]:6d}" for radius in SITE_RADII]
lines.append("")
lines.append("added by master")
for name, count in sorted(collections.Counter(master_name for _, master_name in added).items()):
    lines.append(f"  {name:28s} {count:5d}")
lines.append("removed by master")
for name, count in sorted(collections.Counter(master_name for _, master_name in removed).items()):
    lines.append(f"  {name:28s} {count:5d}")
lines.append("")
lines += [f"added    {name} {master_name}" for name, master_name in added]
lines += [f"removed  {name} {master_name}" for name, master_name in removed]
lines += [f"replaced {name} D {old} -> {net}" for name, old, net in redriven]
lines += [f"net      {name}" for name in surviving]
lines += [f"net gone {name}" for name in removed_nets]
with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:lines.index("")]))
print(f"patch.py: {len(added)} cells added, {len(removed)} removed, {len(redriven)} cones replaced,"
      f" {len(surviving)} nets to route, report in {args.report}")
