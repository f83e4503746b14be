#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the periphery unit tests
# ----------------------------------------------------------------------------
# usage: tests/unit/run.sh [BUILD_DIR]   (RTL_DIR overrides rtl/)

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${1:-$root/build/unit}
mkdir -p "$out"
passed=0
failed=0

# Build one bench with Verilator and pass it only on a last TEST PASS line
run_bench() {
  bench=$1
  shift
  log=$out/$bench.log
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
         -y "$rtl" -y "$root/tb/models" -y "$root/tests/unit" "$@" "$root/tests/unit/$bench.sv" \
         --top-module "$bench" --Mdir "$out/$bench" -o "$bench" > "$log" 2>&1; then
    echo "FAIL $bench (build, see $log)"
    failed=$((failed + 1))
    return
  fi
  "$out/$bench/$bench" +verilator+seed+1 >> "$log" 2>&1
  if [ "$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1)" = "TEST PASS" ] && ! grep -q '%Error' "$log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $log)"
    failed=$((failed + 1))
  fi
}

# The macro model is checked for unknown values, so it runs in Icarus
log=$out/fakeram_model_tb.log
if iverilog -g2012 -o "$out/fakeram_model_tb.vvp" "$root/tests/unit/fakeram_model_tb.sv" \
     "$root/tb/models/fakeram_256x64.sv" > "$log" 2>&1 \
   && vvp -n "$out/fakeram_model_tb.vvp" >> "$log" 2>&1 \
   && [ "$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1)" = "TEST PASS" ]; then
  echo "PASS fakeram_model_tb"
  passed=$((passed + 1))
else
  echo "FAIL fakeram_model_tb (see $log)"
  failed=$((failed + 1))
fi

run_bench ce_seq_split_tb "$rtl/ce_seq_split.sv"
run_bench ce_id_alloc_tb "$rtl/ce_id_alloc.sv"
run_bench ce_conn_table_tb "$rtl/ce_conn_table.sv"
run_bench ce_desc_fifo_tb "$rtl/ce_desc_fifo.sv"
run_bench ce_cp_bridge_tb "$rtl/ce_cp_bridge.sv" "$rtl/ce_reset_sync.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
