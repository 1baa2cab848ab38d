#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the histogram store unit testbench
# ============================================================================

set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"

# STORE_RTL runs the testbench on another copy of the store, in UNIT_BUILD.
store="${STORE_RTL:-$root/rtl/rlt_hist_store.sv}"
build="${UNIT_BUILD:-$root/build/unit_store}"
mkdir -p "$build"

verilator --binary --timing --assert -j 2 \
    --timescale 1ns/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-MULTIDRIVEN -Wno-INITIALDLY \
    --x-assign unique --x-initial unique \
    --top-module rlt_hist_store_tb \
    --Mdir "$build/obj" -o rlt_hist_store_tb \
    "$root/tb/models/fakeram_256x128.v" \
    "$root/rtl/rlt_sram_256x128.sv" \
    "$root/rtl/rlt_secded_enc.sv" \
    "$root/rtl/rlt_secded_dec.sv" \
    "$store" \
    "$root/tests/unit/store/rlt_hist_store_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

seed="${SEED:-1}"
"$build/obj/rlt_hist_store_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    | tee "$build/run.log"

grep -q '^UNIT PASS$' "$build/run.log"
