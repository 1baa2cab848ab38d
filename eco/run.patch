--- a/tb/run.sh
+++ b/tb/run.sh
@@ -4,21 +4,27 @@
 # ============================================================================
 
 set -u
-cd "$(dirname "$0")/.."
 
-out=build/bench
+# BENCH_ROOT, BENCH_DESIGN and BENCH_OUT run a patched copy of the design
+# from the repository root. The models are the ones beside this script.
+here=$(cd "$(dirname "$0")" && pwd)
+cd "${BENCH_ROOT:-$here/..}"
+design_file=${BENCH_DESIGN:-design.json}
+
+out=${BENCH_OUT:-build/bench}
 mkdir -p "$out"
 
 # cell and macro models, then the design files in design.json order
-design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
-models="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v"
+design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
+bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
+models="$here/models/fakeram_256x128.v $here/models/fakeram_256x64.v $here/models/ICGx1_ASAP7_75t_L.v"
 
 # build
 verilator --binary --timing --timescale 1ns/1ps -j 2 \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --x-initial unique --x-assign unique -O1 \
     --top-module hameln_rlt_tb --Mdir "$out/obj" -o bench \
-    $models $design tb/hameln_rlt_tb.sv > "$out/build.log" 2>&1 || {
+    $models $design $bench > "$out/build.log" 2>&1 || {
     grep -m 5 "%Error" "$out/build.log"
     echo "bench build failed, see $out/build.log"
     exit 1
@@ -40,6 +46,6 @@
         status=1
     fi
     grep '^FIGURE ' "$log"
-done < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
+done < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design_file")
 
 exit $status
