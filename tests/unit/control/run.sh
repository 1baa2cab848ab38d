#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the control unit testbenches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_control
mkdir -p "$build"
cd "$root"

common="rtl/rlt_sync.sv rtl/rlt_sram_256x64.sv tb/models/fakeram_256x64.v"

declare -A sources
sources[offset_table_tb]="$common rtl/rlt_core_reset.sv rtl/rlt_offset_table.sv"
sources[sched_tb]="rtl/rlt_sched.sv"
sources[ring_tb]="rtl/rlt_sync.sv rtl/rlt_core_reset.sv rtl/rlt_core_regs.sv rtl/rlt_ring.sv"

benches=${*:-"offset_table_tb sched_tb ring_tb"}
failed=0

for bench in $benches; do
    log=$build/$bench.log
    if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
            --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
            ${sources[$bench]} "tests/unit/control/$bench.sv" > "$build/$bench.build.log" 2>&1; then
        echo "FAIL $bench: build, see $build/$bench.build.log"
        failed=1
        continue
    fi
    # Flip-flops start from random values, as after power-up.
    for seed in ${SEEDS:-1}; do
        "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
        if grep -q "^PASS $bench" "$log"; then
            echo "PASS $bench seed $seed"
        else
            echo "FAIL $bench seed $seed: see $log"
            tail -n 20 "$log"
            failed=1
            break
        fi
    done
done

exit $failed
