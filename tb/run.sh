#!/usr/bin/env bash
# ============================================================================
# run.sh : builds the testbench and runs every run
# ============================================================================

set -u

# BENCH_ROOT, BENCH_DESIGN and BENCH_OUT run another copy of the design
# from the repository root. The models are the ones beside this script.
# BENCH_OBJ lets another output folder use the same build, BENCH_RUNS
# replaces the list of runs (one a line) and BENCH_TIMEOUT limits each run
# to that many seconds.
here=$(cd "$(dirname "$0")" && pwd)
cd "${BENCH_ROOT:-$here/..}" || exit 1
design_file=${BENCH_DESIGN:-design.json}

out=${BENCH_OUT:-build/bench}
obj=${BENCH_OBJ:-$out/obj}
mkdir -p "$out"

# cell and macro models, then the design files in design.json order
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
models="$here/models/fakeram_256x128.v $here/models/fakeram_256x64.v $here/models/ICGx1_ASAP7_75t_L.v"

# build
verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -O1 \
    --top-module hameln_rlt_tb --Mdir "$obj" -o bench \
    $models $design $bench > "$out/build.log" 2>&1 || {
    grep -m 5 "%Error" "$out/build.log"
    echo "bench build failed, see $out/build.log"
    exit 1
}

# runs, as design.json lists them unless BENCH_RUNS is set
runs=${BENCH_RUNS:-$(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design_file")}
status=0
number=0
while IFS= read -r args; do
    [ -n "$args" ] || continue
    number=$((number + 1))
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$out/run.$name.log"
    start=$(date +%s%N)
    timeout "${BENCH_TIMEOUT:-0}" "$obj/bench" +verilator+seed+1 $args +period_ns=1 > "$log" 2>&1
    code=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { print (b - a) / 1e9 }')
    verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^$' | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf '%-36s %6.1f s  pass\n' "$name" "$seconds"
    else
        reason=$(grep -m 1 'BENCH FAIL' "$log")
        [ "$code" -eq 124 ] && reason="time-out after ${BENCH_TIMEOUT} s"
        [ -z "$reason" ] && reason="exit code $code, no verdict"
        printf '%-36s %6.1f s  FAIL  %s\n' "$name" "$seconds" "$reason"
        status=1
    fi
    grep '^FIGURE ' "$log"
done <<< "$runs"

if [ "$number" -eq 0 ]; then
    echo "no runs listed in $design_file"
    exit 1
fi
exit $status
