#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# workload_at_depth.sh  Workload run at another pending-table depth
# ----------------------------------------------------------------------------
# usage: scripts/workload_at_depth.sh DEPTH [BUILD_DIR]
#   TEST  the bench test to run, default workload
set -euo pipefail

depth=$1
out=${2:-build/depth_$depth}
test=${TEST:-workload}
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out"
mkdir -p "$out/rtl"

# The bench may not override parameters, so the depth is set in a copy of the top
cp "$root"/rtl/*.sv "$out/rtl/"
sed -i "s/parameter int PENDING_DEPTH = [0-9]*/parameter int PENDING_DEPTH = $depth/" "$out/rtl/coronet_ce.sv"
grep -q "PENDING_DEPTH = $depth" "$out/rtl/coronet_ce.sv" || { echo "depth not set"; exit 1; }

files=$(python3 -c "import json;print(' '.join(f.replace('rtl/','$out/rtl/') for f in json.load(open('$root/design.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module coronet_ce_tb --Mdir "$out/obj" -o bench -I"$out/rtl" -I"$root/tb" \
    "$root"/tb/models/*.sv "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/TIEHIx1_ASAP7_75t_R.sv" "$root/tests/unit/TIELOx1_ASAP7_75t_R.sv" $files "$root/tb/ce_ref_model.sv" "$root/tb/coronet_ce_tb.sv" \
    > "$out/build.log" 2>&1
"$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=1.111 | tee "$out/run.log" | grep -E "FIGURE|hit ratio|racing|BENCH"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
