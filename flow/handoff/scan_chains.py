# ============================================================================
# scan_chains.py : scan chain list traced from the final database
# ============================================================================

# Run as: openroad -python -exit flow/handoff/scan_chains.py -- --odb FILE --out FILE

import argparse
import json
import re
import sys

import odb

SCAN_FLOP   = "SDFH"
LOCKUP_NAME = "scan_lockup_"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])


def stop(message):
    print("scan_chains: " + message)
    sys.exit(1)


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def plain(name):
    return name.replace("\\", "")


db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

# ----------------------------------------------------------------------------
# One step along a chain
# ----------------------------------------------------------------------------

# From the net at a scan output, the next SI pin or scan_out port is found
# through buffers, inverters (hold repair), the AND2 that gates scan_out
# with scan_en, and the lockup latch. Functional fanout of the same net is
# followed through those cells too, but never reaches an SI pin.
PASSES = {"BUF": ("A", "Y", 0), "INV": ("A", "Y", 1), "AND2": ("A", "Y", 0), "DLL": ("D", "Q", 0)}


def cell_kind(master):
    return next((kind for kind in PASSES if master.startswith(kind)), None)


def next_stops(start):
    found = []
    pending = [(start, [], 0)]
    visited = set()
    while pending:
        net, cells, inversions = pending.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append((bterm.getName(), cells, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith(SCAN_FLOP):
                if pin == "SI":
                    found.append((inst, cells, inversions))
                continue
            kind = cell_kind(master)
            if kind is None or pin != PASSES[kind][0]:
                continue
            output = inst.findITerm(PASSES[kind][1]).getNet()
            if output is not None:
                pending.append((output, cells + [inst], inversions + PASSES[kind][2]))
    return found


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOP)}
heads = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
               key=lambda bterm: index_of(bterm.getName()))
if not heads or not scan_flops:
    stop("%d scan_in ports and %d scan flops in %s" % (len(heads), len(scan_flops), arguments.odb))

chains = []
seen = set()
for head in heads:
    number = index_of(head.getName())
    net = head.getNet()
    order = []
    latches = []
    inversions = 0
    end = None
    while net is not None:
        stops = next_stops(net)
        if len(stops) != 1:
            where = order[-1] if order else head.getName()
            stop("chain %d %s after %s" % (number, "forks" if stops else "breaks", plain(where)))
        item, cells, inverted = stops[0]
        inversions += inverted
        for cell in cells:
            if cell.getMaster().getName().startswith("DLL"):
                if not cell.getName().startswith(LOCKUP_NAME):
                    stop("chain %d passes the latch %s, not a %s* lockup" % (number, cell.getName(), LOCKUP_NAME))
                latches.append({"instance": plain(cell.getName()), "master": cell.getMaster().getName(),
                                "after": plain(order[-1]) if order else None, "position": len(order)})
        if isinstance(item, str):
            end = item
            break
        if item.getName() in seen:
            stop("chain %d meets %s a second time" % (number, plain(item.getName())))
        seen.add(item.getName())
        order.append(item.getName())
        inversions += 1
        output = item.findITerm("QN")
        net = output.getNet() if output is not None else None
    if end is None:
        stop("chain %d ends on an unconnected QN after %s" % (number, plain(order[-1])))
    if index_of(end) != number:
        stop("chain %d ends on %s" % (number, end))
    chains.append({"chain": number, "scan_in": head.getName(), "scan_out": end, "length": len(order),
                   "inverting": inversions % 2 == 1, "lockup": latches,
                   "order": [plain(name) for name in order]})

missing = scan_flops - seen
if missing:
    stop("%d scan flops are on no chain, such as %s" % (len(missing), " ".join(sorted(missing)[:5])))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

with open(arguments.out, "w") as handle:
    json.dump({"generator": "flow/handoff/scan_chains.py", "design": block.getName(),
               "database": arguments.odb, "scan_enable": "scan_en",
               "note": "order runs from scan_in to scan_out; each SDFH shifts SI to QN, so it inverts",
               "chains": chains}, handle, indent=1)
    handle.write("\n")

for chain in chains:
    lockups = ", ".join("%s after position %d" % (latch["instance"], latch["position"]) for latch in chain["lockup"])
    print("scan_chains: chain %d %s to %s, %d flops, %s, lockup %s"
          % (chain["chain"], chain["scan_in"], chain["scan_out"], chain["length"],
             "inverting" if chain["inverting"] else "non-inverting", lockups or "none"))
print("scan_chains: %d chains, %d scan flops, written to %s" % (len(chains), len(seen), arguments.out))
