#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the ingest and histogram unit testbench
# ============================================================================

set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/unit_store/hist"
mkdir -p "$build"

verilator --binary --timing --assert -j 2 \
    --timescale 1ns/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-MULTIDRIVEN -Wno-INITIALDLY \
    --x-assign unique --x-initial unique \
    --top-module rlt_hist_tb \
    --Mdir "$build/obj" -o rlt_hist_tb \
    "$root/tb/models/fakeram_256x128.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
    "$root/rtl/rlt_sram_256x128.sv" \
    "$root/rtl/rlt_clock_gate.sv" \
    "$root/rtl/rlt_secded_enc.sv" \
    "$root/rtl/rlt_secded_dec.sv" \
    "$root/rtl/rlt_ingest.sv" \
    "$root/rtl/rlt_hist.sv" \
    "$root/rtl/rlt_hist_store.sv" \
    "$root/tests/unit/hist/rlt_hist_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

seed="${SEED:-1}"
"$build/obj/rlt_hist_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    | tee "$build/run.log"

grep -q '^UNIT PASS$' "$build/run.log"
