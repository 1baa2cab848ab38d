#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the fit unit tests
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_fit}
UNIT=$ROOT/tests/unit/fit
RTL="$ROOT/rtl/rlt_div.sv $ROOT/rtl/rlt_fit_lane.sv $ROOT/rtl/rlt_fit.sv $ROOT/rtl/rlt_valley.sv"
GATE="$ROOT/tb/models/ICGx1_ASAP7_75t_L.v $ROOT/rtl/rlt_clock_gate.sv"
VERILATOR_FLAGS="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style"

mkdir -p "$BUILD"
python3 "$UNIT/gen_vectors.py" "$BUILD/vectors"

status=0

verilator $VERILATOR_FLAGS --top-module rlt_div_tb -Mdir "$BUILD/div" \
    "$ROOT/rtl/rlt_div.sv" "$UNIT/rlt_div_tb.sv" > "$BUILD/div_build.log" 2>&1
"$BUILD/div/Vrlt_div_tb" +vectors="$BUILD/vectors" | tee "$BUILD/div_run.log"
grep -q "^UNIT PASS" "$BUILD/div_run.log" || status=1

verilator $VERILATOR_FLAGS --top-module rlt_valley_tb -Mdir "$BUILD/valley" \
    "$ROOT/rtl/rlt_valley.sv" "$UNIT/rlt_valley_tb.sv" > "$BUILD/valley_build.log" 2>&1
"$BUILD/valley/Vrlt_valley_tb" +vectors="$BUILD/vectors" | tee "$BUILD/valley_run.log"
grep -q "^UNIT PASS" "$BUILD/valley_run.log" || status=1

for lanes in ${LANES_LIST:-4 2 8}; do
    verilator $VERILATOR_FLAGS --top-module rlt_fit_tb -GLANES="$lanes" -Mdir "$BUILD/fit_l$lanes" \
        $GATE $RTL "$UNIT/rlt_fit_tb.sv" > "$BUILD/fit_l${lanes}_build.log" 2>&1
    "$BUILD/fit_l$lanes/Vrlt_fit_tb" +vectors="$BUILD/vectors" | tee "$BUILD/fit_l${lanes}_run.log"
    grep -q "^UNIT PASS" "$BUILD/fit_l${lanes}_run.log" || status=1
done

exit $status
