#!/usr/bin/env bash
# ============================================================================
# mirror_check.sh : status mirror check on an RTL folder
# ============================================================================

set -u

if [ $# -ne 1 ]; then
    echo "usage: mirror_check.sh RTL_FOLDER" >&2
    echo "MIRROR FAIL no RTL folder given"
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" 2>/dev/null && pwd) || { echo "MIRROR FAIL no folder $1"; exit 1; }
out=${MIRROR_OUT:-$(dirname "$(dirname "$rtl")")/mirror_check}
export TMPDIR=${TMPDIR:-/tmp}

units="$rtl/rlt_core_reset.sv $rtl/rlt_core_regs.sv $rtl/rlt_ring.sv"
for file in $rtl/rlt_sync.sv $units "$here/mirror_check.sv"; do
    if [ ! -f "$file" ]; then
        echo "MIRROR FAIL missing $file"
        exit 1
    fi
done
for tool in verilator timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "MIRROR FAIL no $tool"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"

# builds: the RTL as it stands, and with a synchronizer model whose first
# stage can take one more cycle to resolve
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-ZERODLY --timescale 1ns/1ps \
        --top-module mirror_check -Mdir "$out/obj" -o mirror_check \
        "$rtl/rlt_sync.sv" $units "$here/mirror_check.sv" > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log"
    echo "MIRROR FAIL build, see $out/build.log"
    exit 1
fi
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-ZERODLY --timescale 1ns/1ps \
        +define+MIRROR_METASTABLE --top-module mirror_check -Mdir "$out/obj_metastable" \
        -o mirror_check $units "$here/mirror_check.sv" \
        > "$out/build_metastable.log" 2>&1; then
    grep -m 5 '%Error' "$out/build_metastable.log"
    echo "MIRROR FAIL build with the synchronizer model, see $out/build_metastable.log"
    exit 1
fi

# Runs: one with ring_clk edges 0.5 ns after clk edges, and four whose
# ring_clk period slides the phase through every clk cycle. In a zero-delay
# simulation any fixed phase within the clk cycle orders events alike. The
# last two runs take the synchronizer model under two seeds.
runs="fixed 500 10000 obj 1
slide13 0 10013 obj 1
slide137 0 10137 obj 1
slide389 0 10389 obj 1
fast129 0 9871 obj 1
metastable1 0 10137 obj_metastable 1
metastable2 0 9871 obj_metastable 2"

status=0
while read -r name phase period build seed; do
    log=$out/$name.log
    timeout 600 "$out/$build/mirror_check" +run=$name +ring_phase_ps=$phase \
        +ring_period_ps=$period +verilator+seed+$seed > "$log" 2>&1
    code=$?
    verdict=$(grep -E '^MIRROR (PASS|FAIL)' "$log")
    if [ $code -eq 0 ] && [ "$(echo "$verdict" | wc -l)" -eq 1 ] \
            && echo "$verdict" | grep -q '^MIRROR PASS'; then
        echo "$verdict"
    else
        if [ -n "$verdict" ]; then
            echo "$verdict"
        else
            echo "MIRROR FAIL $name: exit $code without a verdict, see $log"
        fi
        grep -m 5 '^mirror_check:' "$log"
        status=1
    fi
done <<< "$runs"

exit $status
