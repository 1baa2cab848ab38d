# ============================================================================
# place.py : placement, clock, scan enable and chains of the patch
# ============================================================================

# Run as: openroad -python -exit eco/place.py -- --odb patched.odb
#         --release release.odb --out placed.odb --report place_report.txt
#         --work DIR [--prefix eco11_ --anchor u_ring. --clock ring_clk
#         --join lockup --chain 5 --lockup scan_lockup_5]

import argparse
import bisect
import collections
import itertools
import math
import re
import statistics
import sys

import odb
import openroad

CHAIN_COUNT = 8
FIRST_STAGE = re.compile(r"sync\.meta(\$\S*)?$")

# A decap under a new cell is lost to the block, so a site that keeps one
# costs as much as 10 um of displacement. Nets of more pins than FANOUT_LIMIT
# do not pull the targets.
DECAP_COST_UM = 10.0
FANOUT_LIMIT = 40
MARGIN_UM = 30.0

# The release names the prefix of new cells, the unit whose scan flops
# anchor them, the clock port of the new flops and how they join the chains:
# lockup puts them ahead of the lockup latch of one chain and moves that
# chain's tail to the others, splice puts each between two flops of its
# clock in the chains that it balances, so no other flop moves.
parser = argparse.ArgumentParser()
for option in ("odb", "release", "out", "report", "work"):
    parser.add_argument("--" + option, required=True)
parser.add_argument("--prefix", default="eco11_")
parser.add_argument("--anchor", default="u_ring.")
parser.add_argument("--clock", default="ring_clk")
parser.add_argument("--join", choices=("lockup", "splice"), default="lockup")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--lockup", default="scan_lockup_5")
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
PREFIX = args.prefix
LOCKUP = args.lockup
RING_CHAIN = args.chain


def fail(message):
    print(f"place.py: ERROR: {message}", flush=True)
    sys.exit(1)


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# The Python binding hands a Tcl error back as the result, so every tool
# command runs under catch.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::place_message") != "0":
        fail(f"{command}: {design.evalTclString('set ::place_message')}")


def centre(shape):
    box = shape.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_fill(master):
    return master.getName().startswith(("FILLER", "DECAP"))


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


# ----------------------------------------------------------------------------
# New cells and the anchor unit
# ----------------------------------------------------------------------------

new_cells = sorted((inst for inst in block.getInsts() if inst.getPlacementStatus() == "NONE"),
                   key=lambda inst: inst.getName())
if not new_cells:
    fail(f"{args.odb} holds no unplaced cell")
new_names = {inst.getName() for inst in new_cells}
new_flops = [inst for inst in new_cells if inst.getMaster().getName().startswith("SDFH")]

unit_flops = [inst for inst in block.getInsts() if inst.getName().startswith(args.anchor)
              and inst.getMaster().getName().startswith("SDFH") and inst.getName() not in new_names]
if not unit_flops:
    fail(f"no scan flop of {args.anchor}")
unit_x = sum(centre(inst)[0] for inst in unit_flops) / len(unit_flops)
unit_y = sum(centre(inst)[1] for inst in unit_flops) / len(unit_flops)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Clock and scan enable nets are hooked up after placement, and SI is still
# looped to the flop's own QN, so neither pulls a new cell.
pulls = {}
for inst in new_cells:
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") \
                or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) <= FANOUT_LIMIT:
            nets.append(net)
    pulls[inst.getName()] = nets

position = {inst.getName(): (unit_x, unit_y) for inst in new_cells}


def connections_centre(inst):
    points = []
    for net in pulls[inst.getName()]:
        for iterm in net.getITerms():
            other = iterm.getInst()
            if other.getName() == inst.getName():
                continue
            points.append(position[other.getName()] if other.getName() in position else centre(iterm))
        points += [centre(bterm) for bterm in net.getBTerms()]
    if not points:
        return None
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


for sweep in range(60):
    for inst in new_cells:
        point = connections_centre(inst)
        if point is not None:
            position[inst.getName()] = point

core = block.getCoreArea()
targets = {name: (min(max(x, core.xMin()), core.xMax()), min(max(y, core.yMin()), core.yMax()))
           for name, (x, y) in position.items()}

# ----------------------------------------------------------------------------
# Site map
# ----------------------------------------------------------------------------

# Each row of the window is cut into holes between fixed cells. Filler and
# empty sites are free, and a decap in a hole can be given up for a cell.
margin = MARGIN_UM * dbu
window = (min(x for x, _ in targets.values()) - margin, min(y for _, y in targets.values()) - margin,
          max(x for x, _ in targets.values()) + margin, max(y for _, y in targets.values()) + margin)

rows = []
for row in block.getRows():
    box = row.getBBox()
    if box.yMax() <= window[1] or box.yMin() >= window[3] or box.xMax() <= window[0] or box.xMin() >= window[2]:
        continue
    rows.append({"row": row, "y": box.yMin(), "x0": box.xMin(), "site": row.getSite().getWidth(),
                 "count": row.getSiteCount(), "fixed": [], "fill": []})
if not rows:
    fail("no row near the new cells' targets")
row_height = rows[0]["row"].getSite().getHeight()
rows_at = collections.defaultdict(list)
for entry in rows:
    rows_at[entry["y"]].append(entry)


def rows_under(box):
    for y in range(box.yMin() - box.yMin() % row_height, box.yMax(), row_height):
        for entry in rows_at.get(y, []):
            if box.yMin() <= entry["y"] and entry["y"] + row_height <= box.yMax():
                yield entry


def site_span(entry, box):
    first = max(0, (box.xMin() - entry["x0"]) // entry["site"])
    last = min(entry["count"], -(-(box.xMax() - entry["x0"]) // entry["site"]))
    return first, last


for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    box = inst.getBBox()
    if box.xMax() <= window[0] or box.xMin() >= window[2] or box.yMax() <= window[1] or box.yMin() >= window[3]:
        continue
    for entry in rows_under(box):
        first, last = site_span(entry, box)
        if first >= last:
            continue
        if is_fill(inst.getMaster()):
            entry["fill"].append((first, last, inst))
        else:
            entry["fixed"].append((first, last))
for blockage in block.getBlockages():
    if not blockage.isSoft():
        for entry in rows_under(blockage.getBBox()):
            entry["fixed"].append(site_span(entry, blockage.getBBox()))

for entry in rows:
    entry["fill"].sort(key=lambda item: item[0])
    holes = []
    start = 0
    for first, last in sorted(entry["fixed"]) + [(entry["count"], entry["count"])]:
        if first > start:
            decaps = [item for item in entry["fill"] if item[0] >= start and item[1] <= first
                      and item[2].getMaster().getName().startswith("DECAP")]
            holes.append([start, first, decaps])
        start = max(start, last)
    entry["holes"] = holes
    entry["starts"] = [hole[0] for hole in holes]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

decap_cost = DECAP_COST_UM * dbu
places = {}


# The cheapest start in a hole lies at the ideal site or at a decap's edge.
def best_in_hole(hole, width, ideal, site_width):
    start, end, decaps = hole
    candidates = {min(max(ideal, start), end - width), start, end - width}
    for first, last, _ in decaps:
        candidates.update((last, first - width))
    best = None
    for site in sorted(candidates):
        if site < start or site + width > end:
            continue
        covered = [item for item in decaps if item[0] < site + width and item[1] > site]
        cost = abs(site - ideal) * site_width + decap_cost * len(covered)
        if best is None or cost < best[0]:
            best = (cost, site, covered)
    return best


# Widest cells first, so that small gates fill what the flops leave over.
order = sorted(new_cells, key=lambda inst: (-inst.getMaster().getWidth(), inst.getName()))
for inst in order:
    width_dbu = inst.getMaster().getWidth()
    target_x, target_y = targets[inst.getName()]
    chosen = None
    for entry in sorted(rows, key=lambda entry: abs(entry["y"] + row_height / 2 - target_y)):
        rise = abs(entry["y"] + row_height / 2 - target_y)
        if chosen is not None and rise >= chosen[0]:
            break
        width = -(-width_dbu // entry["site"])
        ideal = round((target_x - entry["x0"] - width_dbu / 2) / entry["site"])
        middle = bisect.bisect_right(entry["starts"], ideal)
        for indices in (range(middle - 1, -1, -1), range(middle, len(entry["holes"]))):
            for index in indices:
                hole = entry["holes"][index]
                gap = max(hole[0] - ideal, ideal - hole[1], 0) * entry["site"]
                if chosen is not None and gap + rise >= chosen[0]:
                    break
                if hole[1] - hole[0] < width:
                    continue
                found = best_in_hole(hole, width, ideal, entry["site"])
                if found is not None and (chosen is None or found[0] + rise < chosen[0]):
                    chosen = (found[0] + rise, entry, index, found[1], width, found[2])
    if chosen is None:
        fail(f"no free sites for {inst.getName()} within {MARGIN_UM:.0f} um of its target")
    _, entry, index, site, width, decaps = chosen
    start, end, inside = entry["holes"][index]
    left = [item for item in inside if item[1] <= site]
    right = [item for item in inside if item[0] >= site + width]
    entry["holes"][index:index + 1] = [hole for hole in ([start, site, left], [site + width, end, right])
                                       if hole[1] > hole[0]]
    entry["starts"] = [hole[0] for hole in entry["holes"]]
    places[inst.getName()] = (entry, site, width)


# Fill and decap cells under a new cell go, every other one stays.
under = {}
for inst in new_cells:
    entry, site, width = places[inst.getName()]
    for first, last, fill in entry["fill"]:
        if first < site + width and last > site:
            under[fill.getName()] = fill
    inst.setOrient(entry["row"].getOrient())
    inst.setLocation(entry["x0"] + site * entry["site"], entry["y"])
    inst.setPlacementStatus("PLACED")
removed_fill = sorted((name, fill.getMaster().getName()) for name, fill in under.items())
for fill in under.values():
    odb.dbInst.destroy(fill)

# Only the new cells may move in the legalization.
locked = [inst for inst in block.getInsts()
          if inst.getPlacementStatus() == "PLACED" and inst.getName() not in new_names]
for inst in locked:
    inst.setPlacementStatus("LOCKED")
assigned_places = {inst.getName(): inst.getLocation() for inst in new_cells}
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
legal_moves = sum(1 for inst in new_cells if inst.getLocation() != assigned_places[inst.getName()])

position.update((inst.getName(), centre(inst)) for inst in new_cells)
displacement = {}
for inst in new_cells:
    point = connections_centre(inst)
    if point is not None:
        displacement[inst.getName()] = math.hypot(centre(inst)[0] - point[0], centre(inst)[1] - point[1]) / dbu

# ----------------------------------------------------------------------------
# Clock and scan enable leaves
# ----------------------------------------------------------------------------

# Each new flop goes to the nearest leaf that is below the largest load the
# tree gave any leaf of its kind in the base database.
def spread(pin, leaves):
    before = {name: sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
                        and iterm.getInst().getName() not in new_names)
              for name, (_, net) in leaves.items()}
    patched = {name: sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
               for name, (_, net) in leaves.items()}
    limit = max(before.values())
    load = dict(before)
    pairs = sorted((math.dist(centre(flop), centre(buffer)), flop.getName(), name)
                   for flop in new_flops for name, (buffer, _) in leaves.items())
    chosen = {}
    for _, flop, name in pairs:
        if flop not in chosen and load[name] < limit:
            chosen[flop] = name
            load[name] += 1
    for flop in new_flops:
        iterm = flop.findITerm(pin)
        iterm.disconnect()
        iterm.connect(leaves[chosen[flop.getName()]][1])
    changed = [(name, before[name], patched[name], load[name],
                math.dist(centre(leaves[name][0]), (unit_x, unit_y)) / dbu)
               for name in leaves if patched[name] != before[name] or load[name] != before[name]]
    touched.update(leaves[name][1].getName() for name, *_ in changed)
    return limit, sorted(changed, key=lambda row: row[4])


def leaf_of(inst, pin):
    net = inst.findITerm(pin).getNet()
    source = driver(net) if net is not None else None
    if not isinstance(source, odb.dbITerm) or not source.getInst().getMaster().getName().startswith("BUF"):
        return None
    return source.getInst().getName(), (source.getInst(), net)


clock_leaves = dict(filter(None, (leaf_of(inst, "CLK") for inst in unit_flops
                                  if clock_port(inst.findITerm("CLK").getNet()) == args.clock)))
if len(clock_leaves) == 0:
    fail(f"no leaf buffer of the {args.clock} tree serves {args.anchor}")
enable_leaves = dict(filter(None, (leaf_of(inst, "SE") for inst in block.getInsts()
                                   if inst.getMaster().getName().startswith("SDFH")
                                   and inst.getName() not in new_names)))
touched = set()
clock_limit, clock_rows = spread("CLK", clock_leaves)
enable_limit, enable_rows = spread("SE", enable_leaves)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A scan path passes buffers and inverters (hold repair) and stops at an SI
# pin, the lockup latch or a scan_out gate. Each stop comes with the net that
# reaches it.
STOPS = (("SDFH", "SI", "flop"), ("DLL", "D", "latch"), ("scan_out_gate_", "A", "gate"),
         ("BUF", "A", "pass"), ("INV", "A", "pass"))


def stop_kind(iterm):
    if not iterm.isInputSignal():
        return None
    inst = iterm.getInst()
    names = (inst.getMaster().getName(), inst.getName())
    return next((kind for prefix, pin, kind in STOPS
                 if pin == iterm.getMTerm().getName() and any(name.startswith(prefix) for name in names)), None)


def scan_stops(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            kind = stop_kind(iterm)
            if kind == "pass":
                pending.append(iterm.getInst().findITerm("Y").getNet())
            elif kind is not None:
                found.append((kind, iterm.getInst(), current))
    return found


def trace(index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    stops = []
    visited = set()
    while True:
        found = [stop for stop in scan_stops(net) if stop[1].getName() not in visited]
        if len(found) != 1:
            fail(f"chain {index} {'forks' if found else 'breaks'} after {len(stops)} stops")
        stops.append(found[0])
        kind, inst, _ = found[0]
        if kind == "gate":
            if inst.getName() != f"scan_out_gate_{index}":
                fail(f"chain {index} ends on {inst.getName()}")
            return stops
        visited.add(inst.getName())
        net = inst.findITerm("QN" if kind == "flop" else "Q").getNet()


def flops_of(stops):
    return [stop for stop in stops if stop[0] == "flop"]


def move(iterm, net, group):
    old = iterm.getNet()
    if old is not None:
        connections.append((group, "removed", old, iterm))
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    connections.append((group, "added", net, iterm))
    touched.add(net.getName())


def wire(net, iterm):
    return manhattan(centre(driver(net)), centre(iterm)) / dbu


before_chains = {index: trace(index) for index in range(CHAIN_COUNT)}
before_lengths = [len(flops_of(before_chains[index])) for index in range(CHAIN_COUNT)]
total = sum(before_lengths) + len(new_flops)
connections = []
chain_notes = []

if args.join == "lockup":
    targets_length = [total // CHAIN_COUNT + (1 if index < total % CHAIN_COUNT else 0)
                      for index in range(CHAIN_COUNT)]

    # The new flops join the ring flops ahead of the lockup latch, nearest
    # first from the last ring flop.
    ring_chain = before_chains[RING_CHAIN]
    latch_at = next((index for index, stop in enumerate(ring_chain) if stop[1].getName() == LOCKUP), None)
    if latch_at is None or ring_chain[latch_at - 1][0] != "flop":
        fail(f"chain {RING_CHAIN} has no {LOCKUP} behind a flop")
    latch, latch_feed = ring_chain[latch_at][1], ring_chain[latch_at][2]
    pending = list(new_flops)
    point = centre(ring_chain[latch_at - 1][1])
    path = []
    while pending:
        nearest = min(pending, key=lambda inst: math.dist(point, centre(inst)))
        pending.remove(nearest)
        path.append(nearest)
        point = centre(nearest)
    feed = latch_feed
    for inst in path:
        move(inst.findITerm("SI"), feed, "new flops")
        feed = inst.findITerm("QN").getNet()
    move(latch.findITerm("D"), feed, "new flops")

    # The chain's last clk flops go to the tails of the chains that are
    # short, in groups of consecutive flops, so that their own shift paths
    # stay as they are. The assignment of groups to chains with the least
    # new wire wins.
    after_insert = trace(RING_CHAIN)
    lengths = dict(enumerate(before_lengths))
    lengths[RING_CHAIN] += len(new_flops)
    needs = {index: targets_length[index] - lengths[index] for index in range(CHAIN_COUNT) if index != RING_CHAIN}
    if any(need < 0 for need in needs.values()) \
            or sum(needs.values()) != lengths[RING_CHAIN] - targets_length[RING_CHAIN]:
        fail(f"chain lengths {lengths} cannot reach {targets_length} from chain {RING_CHAIN} alone")
    count = sum(needs.values())
    behind_latch = flops_of(after_insert[[stop[0] for stop in after_insert].index("latch") + 1:])
    if len(behind_latch) <= count:
        fail(f"chain {RING_CHAIN} has only {len(behind_latch)} clk flops behind {LOCKUP}")
    tail = behind_latch[-count:]
    keeper = behind_latch[-count - 1][1]
    if FIRST_STAGE.search(keeper.getName().replace("\\", "")):
        fail(f"chain {RING_CHAIN} would end on the synchronizer first stage {keeper.getName()}")
    ends = {index: before_chains[index][-1] for index in range(CHAIN_COUNT)}
    outputs = [stop[2] for stop in tail[1:]] + [after_insert[-1][2]]

    best = None
    for chains in itertools.permutations(sorted(index for index, need in needs.items() if need > 0)):
        start = 0
        cost = 0.0
        groups = []
        for index in chains:
            first, last = start, start + needs[index] - 1
            if FIRST_STAGE.search(tail[last][1].getName().replace("\\", "")):
                break
            cost += wire(ends[index][2], tail[first][1].findITerm("SI"))
            cost += wire(outputs[last], ends[index][1].findITerm("A"))
            groups.append((index, first, last))
            start = last + 1
        else:
            if best is None or cost < best[0]:
                best = (cost, groups)
    if best is None:
        fail("every assignment of the moved flops ends a chain on a synchronizer first stage")

    move(after_insert[-1][1].findITerm("A"), tail[0][2], "balance")
    for index, first, last in best[1]:
        move(tail[first][1].findITerm("SI"), ends[index][2], "balance")
        move(ends[index][1].findITerm("A"), outputs[last], "balance")
    chain_notes += [f"  new flops ahead of {LOCKUP}: {' '.join(inst.getName() for inst in path)}",
                    f"  chain {RING_CHAIN} now ends on {keeper.getName()}"]
    chain_notes += [f"  chain {index} takes {' '.join(stop[1].getName() for stop in tail[first:last + 1])}"
                    for index, first, last in best[1]]

else:
    clocks = {}

    def clock_of(inst):
        net = inst.findITerm("CLK").getNet()
        if net.getName() not in clocks:
            clocks[net.getName()] = clock_port(net)
        return clocks[net.getName()]

    # Places for a new flop: after a flop of its clock, ahead of another one
    # or of the scan_out gate. The cost is the wire that it adds (um).
    def splice_points(stops, inst):
        found = []
        for index in range(1, len(stops)):
            before, after = stops[index - 1], stops[index]
            if before[0] != "flop" or clock_of(before[1]) != args.clock:
                continue
            if after[0] == "gate" and not FIRST_STAGE.search(inst.getName().replace("\\", "")):
                load = after[1].findITerm("A")
            elif after[0] == "flop" and clock_of(after[1]) == args.clock:
                load = after[1].findITerm("SI")
            else:
                continue
            source = centre(driver(after[2]))
            cost = (manhattan(source, centre(inst)) + manhattan(centre(inst), centre(load))
                    - manhattan(source, centre(load))) / dbu
            found.append((cost, index, load))
        return found

    costs = {}
    for inst in new_flops:
        for index in range(CHAIN_COUNT):
            points = splice_points(before_chains[index], inst)
            costs[inst.getName(), index] = min(point[0] for point in points) if points else math.inf

    # The chains reach the lengths that the scan shift simulation expects,
    # the first ones one flop longer, and the cheapest assignment wins.
    targets_length = [total // CHAIN_COUNT + (1 if index < total % CHAIN_COUNT else 0)
                      for index in range(CHAIN_COUNT)]
    if any(before_lengths[index] > targets_length[index] for index in range(CHAIN_COUNT)):
        fail(f"chains of {before_lengths} flops cannot reach {targets_length} by adding new flops alone")
    if len(new_flops) > 8:
        fail(f"{len(new_flops)} new flops, the splice assigns eight at most")
    slots = sorted(index for index in range(CHAIN_COUNT)
                   for _ in range(targets_length[index] - before_lengths[index]))
    best = None
    for order in sorted(set(itertools.permutations(slots))):
        cost = sum(costs[inst.getName(), index] for inst, index in zip(new_flops, order))
        if best is None or cost < best[0]:
            best = (cost, order)
    if best is None or math.isinf(best[0]):
        fail(f"no chain has a place for every new flop between two {args.clock} flops")

    for index, inst in sorted(zip(best[1], new_flops), key=lambda pair: (pair[0], pair[1].getName())):
        stops = trace(index)
        cost, at, load = min(splice_points(stops, inst), key=lambda point: (point[0], point[1]))
        move(inst.findITerm("SI"), stops[at][2], "new flops")
        move(load, inst.findITerm("QN").getNet(), "new flops")
        chain_notes.append(f"  chain {index} takes {inst.getName()} after {stops[at - 1][1].getName()},"
                           f" ahead of {stops[at][1].getName()} ({cost:+.1f} um)")

after_chains = {index: trace(index) for index in range(CHAIN_COUNT)}
after_lengths = [len(flops_of(after_chains[index])) for index in range(CHAIN_COUNT)]
if after_lengths != targets_length:
    fail(f"chains hold {after_lengths} flops after the moves, {targets_length} wanted")

# A splice keeps every other flop of a chain in its order.
if args.join == "splice":
    new_flop_names = {inst.getName() for inst in new_flops}
    for index in range(CHAIN_COUNT):
        kept = [stop[1].getName() for stop in flops_of(after_chains[index])
                if stop[1].getName() not in new_flop_names]
        if kept != [stop[1].getName() for stop in flops_of(before_chains[index])]:
            fail(f"chain {index} lost the order of its flops")

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The gaps take the masters of the base fill, under names of their own.
fill_masters = sorted({inst.getMaster().getName() for inst in block.getInsts() if is_fill(inst.getMaster())})
tcl(f"filler_placement -prefix {PREFIX}FILLER_ {{{' '.join(fill_masters)}}}")
tcl("global_connect")
tcl("check_placement -verbose")
added_fill = collections.Counter(inst.getMaster().getName() for inst in block.getInsts()
                                 if inst.getName().startswith(PREFIX + "FILLER_"))

# ----------------------------------------------------------------------------
# Nets against the base
# ----------------------------------------------------------------------------

# Every net whose pins differ from the base database, and every base net
# that is gone, keeps no extracted parasitics in the timing estimate.
def pin_sets(chip_block):
    return {net.getName(): frozenset(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                     for iterm in net.getITerms())
            | frozenset(bterm.getName() for bterm in net.getBTerms())
            for net in chip_block.getNets() if net.getSigType() not in ("POWER", "GROUND")}


release = odb.dbDatabase.create()
odb.read_db(release, args.release)
release_pins = pin_sets(release.getChip().getBlock())
placed_pins = pin_sets(block)
changed_nets = sorted(name for name, pins in placed_pins.items() if release_pins.get(name) != pins)
gone_nets = sorted(name for name in release_pins if name not in placed_pins)

with open(f"{args.work}/new_cells.txt", "w") as out:
    out.write("# Generated by eco/place.py\n" + "".join(name + "\n" for name in sorted(new_names)))
with open(f"{args.work}/changed_nets.txt", "w") as out:
    out.write("# Generated by eco/place.py\n" + "".join(f"changed {name}\n" for name in changed_nets)
              + "".join(f"gone    {name}\n" for name in gone_nets))
with open(f"{args.work}/removed_fill.txt", "w") as out:
    out.write("# Generated by eco/place.py\n" + "".join(f"{name} {master}\n" for name, master in removed_fill))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

values = sorted(displacement.values())
decaps = [name for name, master in removed_fill if master.startswith("DECAP")]
sites = sum(inst.getMaster().getWidth() for inst in new_cells) // rows[0]["site"]


def leaf_table(title, limit, changed):
    return ["", f"{title}, largest base load {limit}",
            f"  {'leaf':30s} {'base':>5s} {'patched':>8s} {'placed':>7s} {'from anchor (um)':>22s}"] + \
        [f"  {name:30s} {before:5d} {patched:8d} {after:7d} {gap:22.1f}" for name, before, patched, after, gap in changed]


def inverts(length):
    return "yes" if length % 2 else "no"


lines = [
    "# Generated by eco/place.py",
    f"# database {args.odb}",
    f"new cells placed       {len(new_cells):6d}  ({sites} sites)",
    f"moved by legalization  {legal_moves:6d}",
    f"displacement from the connections' centre (um): mean {statistics.mean(values):.1f}, "
    f"median {statistics.median(values):.1f}, 90% {values[int(0.9 * (len(values) - 1))]:.1f}, max {values[-1]:.1f}",
    f"fill cells removed     {len(removed_fill) - len(decaps):6d}  (FILLER, only under new cells)",
    f"decap cells removed    {len(decaps):6d}  (only under new cells, names in removed_fill.txt)",
    f"fill cells inserted    {sum(added_fill.values()):6d}  "
    f"({', '.join(f'{name} {count}' for name, count in sorted(added_fill.items()))})",
    f"nets whose pins differ from the base {len(changed_nets)}, base nets gone {len(gone_nets)}",
]
lines += leaf_table(f"clock leaves ({args.clock})", clock_limit, clock_rows)
lines += leaf_table("scan enable leaves", enable_limit, enable_rows)
lines += ["", f"scan chains ({args.join})",
          f"  {'chain':>5s} {'base':>6s} {'inverts':>8s} {'placed':>6s} {'inverts':>8s}"]
lines += [f"  {index:5d} {before_lengths[index]:6d} {inverts(before_lengths[index]):>8s} "
          f"{after_lengths[index]:6d} {inverts(after_lengths[index]):>8s}" for index in range(CHAIN_COUNT)]
lines += chain_notes
summary = len(lines)
lines += ["", "scan connections (length from driver pin to load pin, um)"]
lines += [f"  {group:9s} {kind:8s} {net.getName():30s} -> {iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
          f"  {wire(net, iterm):7.1f}" for group, kind, net, iterm in connections]
totals = []
for name in ("new flops", "balance"):
    lengths_of = {kind: sum(wire(net, iterm) for group, other, net, iterm in connections
                            if group == name and other == kind) for kind in ("added", "removed")}
    totals.append(f"  {name}: added {lengths_of['added']:.1f} um, removed {lengths_of['removed']:.1f} um")
lines += totals + ["", "nets whose pins changed here"] + [f"  {name}" for name in sorted(touched)]

with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:summary] + ["scan connections"] + totals))
design.writeDb(args.out)
print(f"place.py: {len(new_cells)} cells placed, chains {after_lengths}, report in {args.report}")
