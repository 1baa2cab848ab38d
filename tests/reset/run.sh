#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the four-state reset simulation
# ============================================================================

# The status is 1 for SIM FAIL and 2 when a run could not be judged, so the
# bad case can tell a caught reset fault from a broken run.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=build/reset_sim/good
replacements=()
while [ $# -gt 0 ]; do
    case $1 in
        --out)     out=$2; shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        *)         echo "run.sh: unknown argument $1"; echo "SIM FAIL"; exit 2 ;;
    esac
done

orders="together core_first ring_first"
phases="3370 8730"
outputs="s_axis_tready:control lookup_req_ready:control lookup_rsp_valid:control
         ring_out_valid:control irq:control scan_out:control
         lookup_rsp_offsets:data ring_out_data:data"

start=$(date +%s%N)
cannot_run() {
    echo "run.sh: $*"
    echo "SIM FAIL"
    exit 2
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout python3; do
    command -v "$tool" > /dev/null || cannot_run "$tool is not on PATH"
done

design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || cannot_run "design.json has no file list"
[ -n "$design" ] || cannot_run "design.json lists no files"

# A replacement names a design file and the copy that stands in for it.
for replacement in "${replacements[@]}"; do
    original=${replacement%%=*}
    copy=${replacement#*=}
    [ -f "$copy" ] || cannot_run "replacement $copy is missing"
    matched=0
    list=""
    for file in $design; do
        if [ "$file" = "$original" ]; then
            file=$copy
            matched=1
        fi
        list="$list $file"
    done
    [ $matched -eq 1 ] || cannot_run "$original is not a design file"
    design=$list
    echo "run.sh: $original replaced by $copy"
done

models="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v"
bench=tests/reset/reset_tb.sv
for file in $bench $models $design; do
    [ -f "$file" ] || cannot_run "$file is missing"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$out"
rm -f "$out"/run.*.log "$out/build.log" "$out/reset_tb.vvp"

timeout 60 iverilog -g2012 -s reset_tb -o "$out/reset_tb.vvp" $bench $models $design \
    > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "build timed out, see $out/build.log"
[ $status -eq 0 ] && [ -f "$out/reset_tb.vvp" ] || {
    grep -m 10 -i "error" "$out/build.log"
    cannot_run "build failed, see $out/build.log"
}

# Icarus reports always_comb blocks with constant part selects as sensitive
# to the whole vector, and declines to synthesize the RTL's own assertions.
# Neither changes the simulation. Any other message stops the run.
unexpected=$(grep -v -e "sorry: constant selects in always_\* processes are not fully supported" \
                     -e "warning: System task (\$error) cannot be synthesized in an always_ff process" \
                     "$out/build.log")
if [ -n "$unexpected" ]; then
    echo "$unexpected" | head -n 10
    cannot_run "unexpected compiler messages, see $out/build.log"
fi
echo "build: Icarus $(iverilog -V 2>&1 | sed -n '1s/.*version \([^ ]*\).*/\1/p'), RTL, $(wc -l < "$out/build.log") known messages"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every line of a run log must be a header, one row per output with the
# expected class, or the verdict. A missing row or any other line fails.
failed=0
for order in $orders; do
    for phase in $phases; do
        log=$out/run.$order.$phase.log
        timeout 15 vvp -n "$out/reset_tb.vvp" +order=$order +ring_phase_ps=$phase > "$log" 2>&1
        status=$?
        [ $status -eq 124 ] && cannot_run "$order at phase $phase timed out, see $log"
        [ $status -eq 0 ] || cannot_run "$order at phase $phase ended with status $status, see $log"

        awk -v order="$order" -v outputs="$outputs" '
            BEGIN {
                count = split(outputs, list, /[ \n]+/)
                for (i = 1; i <= count; i++) {
                    if (list[i] == "") continue
                    split(list[i], field, ":")
                    expected[field[1]] = field[2]
                }
            }
            $1 != order                          { bad = bad "\n  " $0; next }
            $2 == "ring" && $3 == "phase"        { header++; print; next }
            $2 == "SIM" && NF == 3 && ($3 == "PASS" || $3 == "FAIL") {
                verdict = $3; verdicts++; next
            }
            ($2 in expected) && $3 == expected[$2] && $6 == "cycles" && $8 == "unknown" \
                && ($NF == "pass" || $NF == "FAIL" || $NF == "info") {
                seen[$2]++
                if ($NF == "FAIL") failures++
                if (($3 == "data") != ($NF == "info")) bad = bad "\n  " $0
                print
                next
            }
            { bad = bad "\n  " $0 }
            END {
                for (name in expected) {
                    if (seen[name] != 1) bad = bad "\n  " name ": " seen[name] + 0 " rows"
                }
                if (header != 1) bad = bad "\n  " header + 0 " header lines"
                if (verdicts != 1) bad = bad "\n  " verdicts + 0 " verdicts"
                if (verdict == "PASS" && failures > 0) bad = bad "\n  SIM PASS with failing rows"
                if (verdict == "FAIL" && failures == 0) bad = bad "\n  SIM FAIL without a failing row"
                if (bad != "") {
                    print "unparsed:" bad
                    exit 2
                }
                exit verdict == "PASS" ? 0 : 1
            }' "$log"
        status=$?
        [ $status -eq 2 ] && cannot_run "$order at phase $phase could not be judged, see $log"
        [ $status -eq 0 ] || failed=1
    done
done

seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
echo "runs: $(echo $orders | wc -w) reset orders x $(echo $phases | wc -w) ring phases in $seconds s"
if [ $failed -eq 0 ]; then
    echo "SIM PASS"
    exit 0
fi
echo "SIM FAIL"
exit 1
