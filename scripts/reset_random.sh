#!/bin/bash
# ----------------------------------------------------------------------------
# reset_random.sh  Testbench reset tests from random start states
# ----------------------------------------------------------------------------
# usage: scripts/reset_random.sh [BUILD_DIR]
#   SEEDS        random starts, at least four, default "1 2 3 4 5 6"
#   TESTS        default "core_reset cp_reset both_resets reset_crossings"
#   RESET_NS     length of every reset, power-up included, default 40
#   SOURCE_ROOT  folder with design.json, rtl/, tb/ and tests/unit/, default
#                the checkout
#   RTL_DIR      RTL folder, default SOURCE_ROOT/rtl
#   RUN_LIMIT    seconds for one run, default 120
#   JOBS         build jobs and runs at a time, default 4
#   ARRAY_DRAW   "entry" draws each flop array entry on its own (default),
#                "array" leaves Verilator's one draw per array

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || { echo "FAIL: no source folder $SOURCE_ROOT"; exit 1; }
rtl=${RTL_DIR:-$source_root/rtl}
out=${1:-$root/build/checks/reset_random}
seeds=${SEEDS:-1 2 3 4 5 6}
tests=${TESTS:-core_reset cp_reset both_resets reset_crossings}
reset_ns=${RESET_NS:-40}
run_limit=${RUN_LIMIT:-120}
jobs=${JOBS:-4}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.start "$out"/*.arrays

# Seeds
count=0
for seed in $seeds; do
  [[ $seed =~ ^[0-9]+$ ]] || { echo "FAIL: seed '$seed' is not a number"; exit 1; }
  count=$((count + 1))
done
if [ "$count" -lt 4 ] || [ "$(printf '%s\n' $seeds | sort -u | wc -l)" -ne "$count" ]; then
  echo "FAIL: $count seeds given, four or more different ones needed"
  exit 1
fi

# Flop array draw
case ${ARRAY_DRAW:-entry} in
  entry) array_flag=+random_arrays ;;
  array) array_flag= ;;
  *)     echo "FAIL: ARRAY_DRAW is '$ARRAY_DRAW', entry or array needed"; exit 1 ;;
esac

# Build
sources=$(cd "$source_root" && python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL: design.json unreadable"
  exit 1
}
design=()
for source in $sources; do
  design+=("$rtl/$(basename "$source")")
done

# The bench is built with sign-off's options and --assert. Every variable
# starts random, and +random_memory and +random_arrays give each word of the
# macro models and each entry of the flop arrays its own value. The clock
# gate takes the unit tests' behavioural model, since Verilator has no kit
# model of it.
echo "building the bench with assertions in $out/obj"
start=$(date +%s)
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
       -j "$jobs" --Mdir "$out/obj" --top-module coronet_ce_tb -o bench -I"$source_root/tb" -I"$rtl" \
       "$source_root"/tb/models/*.sv "$source_root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$source_root/tests/unit/TIEHIx1_ASAP7_75t_R.sv" \
       "$source_root/tests/unit/TIELOx1_ASAP7_75t_R.sv" "${design[@]}" \
       "$source_root/tb/ce_ref_model.sv" "$source_root/tb/coronet_ce_tb.sv" "$source_root/tb/start_state.sv" \
       > "$out/build.log" 2>&1 || [ ! -x "$out/obj/bench" ]; then
  grep -m 10 "%Error" "$out/build.log"
  echo "FAIL: bench does not build (see $out/build.log)"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Runs, JOBS at a time
run_one() {
  local test=$1 seed=$2
  local log=$3/$test.seed$seed.log
  local begin rc verdict
  begin=$(date +%s.%N)
  cd "$4" && timeout "$5" "$3/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 +random_memory $7 +seed=$seed \
      +reset_ns=$6 +test=$test +period_ns=1.111 > "$log" 2>&1
  rc=$?
  verdict=PASS
  if [ $rc -eq 124 ]; then
    verdict="FAIL (time-out after $5 s)"
  elif [ ! -s "$log" ]; then
    verdict="FAIL (no output)"
  elif [ $rc -ne 0 ] || grep -q -E "%Error|Assertion failed|^ERROR|BENCH FAIL" "$log" \
       || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    verdict="FAIL (exit $rc)"
  fi
  printf "%-28s %-16s seed %-6s %6.1f s\n" "$verdict" "$test" "$seed" "$(awk -v a="$begin" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
}
export -f run_one

for seed in $seeds; do
  for test in $tests; do
    echo "$test $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1" "'"$out"'" "'"$root"'" "'"$run_limit"'" "'"$reset_ns"'" "'"$array_flag"'"' \
  | tee "$out/runs.txt"

runs=$(wc -l < "$out/runs.txt")
failed=$(grep -c "^FAIL" "$out/runs.txt")
expected=$(( count * $(echo $tests | wc -w) ))
for log in "$out"/*.log; do
  [ "$log" = "$out/build.log" ] && continue
  grep -E "^(ERROR|\[[0-9]+\] %Error)" "$log" | head -3 | sed "s|^|  $(basename "$log" .log): |"
done

# Start states must differ between seeds in every memory and flop probed
for seed in $seeds; do
  log=$(ls "$out"/*.seed$seed.log 2>/dev/null | head -1)
  grep "^START " "$log" 2>/dev/null | sort > "$out/seed$seed.start"
  grep "^ARRAY " "$log" 2>/dev/null | sort > "$out/seed$seed.arrays"
done
probes=$(wc -l < "$out/seed${seeds%% *}.start")
fixed=$(cat "$out"/*.start | sort | uniq -c | awk -v n="$count" '$1 == n' | wc -l)
uniform=$(cat "$out"/*.start | awk 'NF == 4 && $3 == $4' | wc -l)
echo "start state: $probes memories, flop groups and flop arrays probed, $fixed of them equal in every seed," \
     "$uniform memories with equal first and last words"

# Flop arrays: ARRAY path entries width values. An array fails when its
# entries all start equal in every seed. One with 24 bits or more beyond its
# first entry also fails when they do in any seed, which by chance happens
# once in 16 million.
arrays=$(wc -l < "$out/seed${seeds%% *}.arrays")
echo "flop arrays: values per seed (seeds $seeds), first entries at seed ${seeds%% *}"
for seed in $seeds; do
  sed "s/^/$seed /" "$out/seed$seed.arrays"
done | awk -v seeds="$count" -v first="$out/seed${seeds%% *}.start" '
  BEGIN {
    while ((getline line < first) > 0) {
      split(line, field, " ")
      split(field[3], entry, "_")
      sample[field[2]] = entry[1] " " entry[2] " " entry[3] " " entry[4]
    }
  }
  {
    if (!($3 in seen)) order[++arrays] = $3
    seen[$3]++
    size[$3]   = $4 " x " $5
    counts[$3] = counts[$3] " " $6
    if ($6 == 1) {
      equal[$3]++
      if (($4 - 1) * $5 >= 24) once[$3] = 1
    }
  }
  END {
    for (i = 1; i <= arrays; i++) {
      name = order[i]
      bad = (equal[name] == seeds || once[name]) ? "  ALL EQUAL" : ""
      short = name
      sub(/^coronet_ce_tb\./, "", short)
      printf "  %-42s %-9s%s   %s%s\n", short, size[name], counts[name], sample[name], bad
    }
  }' | tee "$out/arrays.txt"
equal_arrays=$(grep -c "ALL EQUAL" "$out/arrays.txt")
echo "flop arrays: $arrays probed, $equal_arrays with every entry equal at the start"

echo "reset-random: $runs of $expected runs, $failed failed, seeds $seeds, resets of $reset_ns ns"
if [ "$runs" -ne "$expected" ] || [ "$failed" -ne 0 ] || [ "$probes" -lt 10 ] || [ "$fixed" -ne 0 ] \
   || [ "$uniform" -ne 0 ] || [ "$arrays" -lt 11 ] || [ "$equal_arrays" -ne 0 ]; then
  echo "FAIL: reset-random"
  exit 1
fi
echo "PASS: reset-random"
