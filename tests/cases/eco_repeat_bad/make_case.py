# ============================================================================
# make_case.py : two small builds for the repeat comparison
# ============================================================================

# Run as: make_case.py FOLDER
# left/ and right/ hold date.gds (only the header dates differ), shape.gds
# (one coordinate differs), same.odb (equal), header.txt (only comment lines
# differ), register.txt (one register differs), source.v (only src
# attributes differ), cell.v (one master differs) and, in left/ alone,
# gone.odb.

import os
import struct
import sys


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def gds(year, x):
    dates = struct.pack(">12h", year, 12, 26, 10, 0, 0, year, 12, 26, 10, 0, 0)
    body = [
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"CASE"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54")),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 100, 0, 100, 0, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ]
    return b"".join(body)


root = sys.argv[1]
for side, year, x in (("left", 2026, 100), ("right", 2027, 100)):
    os.makedirs(os.path.join(root, side), exist_ok=True)
    with open(os.path.join(root, side, "date.gds"), "wb") as handle:
        handle.write(gds(year, x))
    with open(os.path.join(root, side, "shape.gds"), "wb") as handle:
        handle.write(gds(2026, x if side == "left" else 101))
    with open(os.path.join(root, side, "same.odb"), "wb") as handle:
        handle.write(b"database\n")
    with open(os.path.join(root, side, "header.txt"), "w") as handle:
        handle.write(f"# gate /{side}/synth/1_2_yosys.v\nchanged    u_ring/irq_enable\n")
    with open(os.path.join(root, side, "register.txt"), "w") as handle:
        handle.write(f"# gate /{side}/synth/1_2_yosys.v\nchanged    u_ring/irq_{side}\n")
    with open(os.path.join(root, side, "source.v"), "w") as handle:
        handle.write(f'(* src = "../{side}/synth_src/top.sv:5.8" *)\nINVx1_ASAP7_75t_L u1 (.A(a), .Y(y));\n')
    with open(os.path.join(root, side, "cell.v"), "w") as handle:
        master = "INVx1_ASAP7_75t_L" if side == "left" else "INVx2_ASAP7_75t_L"
        handle.write(f'(* src = "top.sv:5.8" *)\n{master} u1 (.A(a), .Y(y));\n')
with open(os.path.join(root, "left", "gone.odb"), "wb") as handle:
    handle.write(b"database\n")
