#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a hameln_rlt netlist
# ============================================================================

# Usage: run.sh NETLIST [OUT]. Exits 0 on SCAN PASS, 1 when the bench
# reports SCAN FAIL, and 2 when the run could not be made or finished.

set -u
cd "$(dirname "$0")/../.."

netlist=${1:-${NETLIST:-}}
out=${2:-build/scan_sim/run}
seed=${SCAN_SEED:-1}
build_seconds=${SCAN_BUILD_SECONDS:-1800}
run_seconds=${SCAN_RUN_SECONDS:-300}
libraries=build/platform/asap7/lib/NLDM
models="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v"

stop() {
    echo "scan-sim: $1"
    echo "SCAN FAIL"
    exit 2
}

elapsed() {
    awk -v a="$1" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }'
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in verilator yosys timeout; do
    command -v $tool > /dev/null || stop "$tool is not installed"
done
[ -n "$netlist" ] || stop "no netlist given"
[ -s "$netlist" ] || stop "netlist $netlist is missing or empty"
for file in $models tests/scan/scan_tb.sv; do
    [ -s "$file" ] || stop "$file is missing"
done
grep -q '^module hameln_rlt\b' "$netlist" || stop "$netlist holds no module hameln_rlt"

mkdir -p "$out"
rm -f "$out"/sim.*.log "$out/obj/scan_sim"

# ----------------------------------------------------------------------------
# Netlist census
# ----------------------------------------------------------------------------

flops=$(grep -cE '^\s*SDFHx[1-4]_ASAP7_75t_S?L\s' "$netlist")
lockups=$(grep -cE '^\s*DLLx1_ASAP7_75t_L\s' "$netlist")
plain=$(grep -cE '^\s*(DFF|SDFL)\w*_ASAP7_75t_\w+\s' "$netlist")
echo "netlist $netlist: $flops scan flops, $lockups lockup latches, $plain other flops"
[ "$flops" -ge 8 ] || stop "fewer than eight scan flops"

# A plain flop cannot be on any chain.
[ "$plain" -eq 0 ] || stop "$plain flops are not scan flops"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models come from the slow-corner Liberty files of both threshold
# flavours. Cells without a function (the clock gates) are left out, and the
# project's own clock gate model stands in for ICGx1.
liberty=""
for flavour in LVT SLVT; do
    for family in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                  OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                  SEQ_${flavour}_SS_nldm_220123.lib; do
        file=$libraries/asap7sc7p5t_$family
        [ -s "$file" ] || stop "Liberty file $file is missing"
        liberty="$liberty read_liberty -ignore_miss_func -ignore_miss_dir $file;"
    done
done
yosys -q -l "$out/cells.log" -p "$liberty write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || stop "cell models failed, see $out/cells.log"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The C++ is compiled without optimization. On the full netlist this cuts
# the build from five minutes to two, and the shift still takes seconds.
start=$(date +%s%N)
timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps -j 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wwarn-MULTIDRIVEN \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_tb --Mdir "$out/obj" -o scan_sim \
    "$out/cells.v" $models "$netlist" tests/scan/scan_tb.sv > "$out/build.log" 2>&1
status=$?
[ $status -ne 124 ] || stop "build timed out after $build_seconds s"
if [ $status -ne 0 ]; then
    grep -m 5 "%Error" "$out/build.log"
    stop "build failed, see $out/build.log"
fi
echo "build $(elapsed "$start") s"

# The two-state simulator resolves a net with two drivers arbitrarily, so
# such a net fails the netlist even when every chain shifts.
verdict="SCAN PASS"
shorted=$(grep '^%Warning-MULTIDRIVEN' "$out/build.log" | grep -v "'scan_tb\." \
    | sed -E 's/^[^ ]+ //; s/ This can cause.*//')
if [ -n "$shorted" ]; then
    echo "nets with more than one driver: $(echo "$shorted" | wc -l)"
    echo "$shorted" | head -n 8
    verdict="SCAN FAIL"
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Every flop starts from a random state drawn from the seed. The first run
# has both clocks in phase, the other two make one domain late.
for late in none ring_clk clk; do
    log=$out/sim.$late.log
    start=$(date +%s%N)
    timeout "$run_seconds" "$out/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +flops="$flops" +seed="$seed" +late="$late" > "$log" 2>&1
    status=$?
    [ $status -ne 124 ] || stop "simulation timed out after $run_seconds s"
    [ $status -eq 0 ] || stop "simulation ended with status $status, see $log"
    echo "simulation $(elapsed "$start") s"

    grep -E '^(scan flops|chain|chains hold)' "$log"
    chains=$(grep -cE '^chain [0-7] ' "$log")
    result=$(grep -xE 'SCAN (PASS|FAIL)' "$log")
    [ "$chains" -eq 8 ] || stop "the bench reported $chains of 8 chains, see $log"
    [ -n "$result" ] || stop "the bench gave no verdict, see $log"
    [ "$result" = "SCAN PASS" ] || verdict="SCAN FAIL"
done

echo "$verdict"
[ "$verdict" = "SCAN PASS" ]
