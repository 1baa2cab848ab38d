# ============================================================================
# make_bad.py : offset table copy with an unreset request counter
# ============================================================================

# Run as: python3 tests/cases/reset_x/make_bad.py OUT_DIR
#
# The count of outstanding lookups loses its reset. lookup_req_ready is
# forced low through the reset and the memory initialization, so the unknown
# count reaches the port only once the initialization ends. A check that
# stops early passes this copy.

import pathlib
import sys

ROOT   = pathlib.Path(__file__).resolve().parents[3]
SOURCE = ROOT / "rtl" / "rlt_offset_table.sv"

RESET_BLOCK = """\
    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding_next;
        end
    end
"""

NO_RESET_BLOCK = """\
    always_ff @(posedge clk) begin
        outstanding <= outstanding_next;
    end
"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_bad.py OUT_DIR")

    text = SOURCE.read_text()
    if text.count(RESET_BLOCK) != 1:
        sys.exit(f"make_bad: the reset of outstanding was not found exactly once in {SOURCE.name}")

    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / SOURCE.name
    target.write_text(text.replace(RESET_BLOCK, NO_RESET_BLOCK))
    print(f"make_bad: {target} written, outstanding has no reset")


if __name__ == "__main__":
    main()
