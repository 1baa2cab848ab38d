#!/usr/bin/env bash
# ============================================================================
# run.sh : builds the testbench and runs every run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"

# cell and macro models, then the design files in design.json order
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v"

# build
verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -O1 \
    --top-module hameln_rlt_tb --Mdir "$out/obj" -o bench \
    $models $design tb/hameln_rlt_tb.sv > "$out/build.log" 2>&1 || {
    grep -m 5 "%Error" "$out/build.log"
    echo "bench build failed, see $out/build.log"
    exit 1
}

# runs, as design.json lists them
status=0
while IFS= read -r args; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$out/run.$name.log"
    start=$(date +%s%N)
    "$out/obj/bench" +verilator+seed+1 $args +period_ns=1 > "$log" 2>&1
    seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { print (b - a) / 1e9 }')
    verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^$' | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf '%-36s %6.1f s  pass\n' "$name" "$seconds"
    else
        printf '%-36s %6.1f s  FAIL  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
        status=1
    fi
    grep '^FIGURE ' "$log"
done < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')

exit $status
