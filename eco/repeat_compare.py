# ============================================================================
# repeat_compare.py : files of two ECO builds compared byte for byte
# ============================================================================

# Run as: repeat_compare.py --left ROOT --right ROOT --file LABEL=PATH ...
#         --list LABEL=PATH ... --netlist LABEL=PATH ... --gds LABEL=PATH ...
#         --out table.rst
# Exit status: 0 all equal, 1 a file differs, 2 a file is missing or unread.

import argparse
import hashlib
import os
import re
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATES = 24

parser = argparse.ArgumentParser()
parser.add_argument("--left", required=True)
parser.add_argument("--right", required=True)
parser.add_argument("--file", action="append", default=[])
parser.add_argument("--list", action="append", default=[])
parser.add_argument("--netlist", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()


def plain_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The changed-register list opens with comment lines that name the netlists
# by absolute path and the run time, so only its other lines are hashed.
def list_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"#"):
                digest.update(line)
    return digest.hexdigest()


# Yosys writes the source of each cell as a path relative to the build
# folder, so the netlist is hashed without its src attributes.
SOURCE = re.compile(rb'\(\* src = "[^"]*" \*\)')


def netlist_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            digest.update(SOURCE.sub(b"", line))
    return digest.hexdigest()


# The stream writer puts the time of writing into the library and structure
# headers, so their twelve date words are hashed as zeros.
def gds_sum(path):
    digest = hashlib.sha256()
    masked = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset} runs past the file")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of length {length} at byte {offset}")
            record = record[:4] + bytes(DATES)
            masked += 1
        digest.update(record)
        offset += length
        if kind == 0x04:
            break
    else:
        raise ValueError("no ENDLIB record")
    digest.update(data[offset:])
    return digest.hexdigest(), masked


def label_path(text):
    label, _, path = text.partition("=")
    if not label or not path:
        sys.exit(f"repeat_compare: '{text}' is not LABEL=PATH")
    return label, path


rows = []
status = 0
for kind, items in (("file", args.file), ("list", args.list), ("netlist", args.netlist),
                    ("gds", args.gds)):
    for text in items:
        label, path = label_path(text)
        sums = []
        for root in (args.left, args.right):
            full = os.path.join(root, path)
            try:
                if kind == "gds":
                    value, masked = gds_sum(full)
                    sums.append(f"{value[:16]} ({masked} dates masked)")
                elif kind == "netlist":
                    sums.append(f"{netlist_sum(full)[:16]} (src skipped)")
                elif kind == "list":
                    sums.append(f"{list_sum(full)[:16]} (comments skipped)")
                else:
                    sums.append(plain_sum(full)[:16])
            except (OSError, ValueError) as error:
                sums.append(f"unread: {error}")
                status = 2
        if any(value.startswith("unread") for value in sums):
            verdict = "unread"
        elif sums[0] == sums[1]:
            verdict = "equal"
        else:
            verdict = "differs"
            status = max(status, 1)
        rows.append((label, sums[0], sums[1], verdict))
        print(f"{verdict:8s} {label:16s} {sums[0]}  {sums[1]}")

headings = ("Step", "sha256 of the first build", "sha256 of the second build", "Result")
widths = [max(len(row[index]) for row in rows + [headings]) for index in range(4)]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

if not rows:
    print("repeat_compare: no file to compare")
    status = 2
print(f"repeat_compare: {sum(row[3] == 'equal' for row in rows)} of {len(rows)} equal")
sys.exit(status)
