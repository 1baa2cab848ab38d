#!/usr/bin/env bash
# ============================================================================
# lint.sh : Verilator and yosys lint of the whole design
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/lint
mkdir -p "$build"

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v"

missing=0
for file in $files $models; do
    if [ ! -f "$file" ]; then
        echo "missing: $file"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "FAIL lint: design files missing"
    exit 1
fi

# Verilator
verilator_status=0
verilator --lint-only -Wall --top-module "$top" \
    scripts/lint_waivers.vlt $models $files > "$build/verilator.log" 2>&1 || verilator_status=1
grep -E '^%(Warning|Error)-' "$build/verilator.log"
echo "verilator: $(grep -cE '^%Warning-' "$build/verilator.log") warnings, $(grep -cE '^%Error-' "$build/verilator.log") errors"

# yosys with the slang front end, macros and clock gate as black boxes
yosys_status=0
yosys -q -l "$build/yosys.log" -p "
    read_verilog -lib $models
    read_slang --threads 1 --top $top $files
    hierarchy -check -top $top
" > /dev/null 2>&1 || yosys_status=1
grep -E '^(ERROR|Warning)' "$build/yosys.log"
echo "yosys: exit $yosys_status"

if [ $verilator_status -ne 0 ] || [ $yosys_status -ne 0 ]; then
    echo "FAIL lint"
    exit 1
fi
echo "PASS lint"
