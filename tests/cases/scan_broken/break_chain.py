#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain broken
# ============================================================================

# Usage: break_chain.py NETLIST OUT
#
# Flops A, B and C follow each other on a chain (C -> B -> A). The SI pin of
# A is moved from the output of B to the output of C, so the chain loses B
# and its length and inversion both change.

import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(SDFHx[1-4]_ASAP7_75t_S?L)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_chain.py NETLIST OUT")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Scan pins of every flop
    flops = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "SI" not in pins or "QN" not in pins:
            sys.exit("break_chain: flop %s lacks SI or QN" % match.group(2))
        flops[match.group(2)] = (match.span(3), pins)
    owner = {pins["QN"]: name for name, (_, pins) in flops.items()}

    # Flops whose two predecessors on the chain are flops, without buffers
    candidates = []
    for name, (_, pins) in flops.items():
        previous = owner.get(pins["SI"])
        if previous and previous != name and owner.get(flops[previous][1]["SI"]) not in (None, name, previous):
            candidates.append(name)
    if not candidates:
        sys.exit("break_chain: no three flops in a row on a chain in %s" % source)
    victim = sorted(candidates)[len(candidates) // 2]

    skipped = owner[flops[victim][1]["SI"]]
    new_net = flops[skipped][1]["SI"]
    (start, end), pins = flops[victim]
    connections = text[start:end]
    rewired, count = re.subn(r"\.SI\(\s*%s\s*\)" % re.escape(pins["SI"]),
                             lambda _: ".SI(%s )" % new_net, connections)
    if count != 1:
        sys.exit("break_chain: SI of %s not found exactly once" % victim)

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text[:start] + rewired + text[end:])
    print("break_chain: SI of %s moved from the output of %s to the output of %s (net %s)"
          % (victim, skipped, owner[new_net], new_net))


if __name__ == "__main__":
    main()
