#!/bin/bash
# ----------------------------------------------------------------------------
# fourstate.sh  Four-state reset simulation in Icarus
# ----------------------------------------------------------------------------
# usage: scripts/fourstate.sh [BUILD_DIR]
#   SOURCE_ROOT   folder with design.json, rtl/, tb/ and tests/unit/, default
#                 the checkout
#   RTL_DIR       RTL folder, default SOURCE_ROOT/rtl
#   NETLIST       a gate netlist to simulate in place of the RTL
#   PLATFORM_DIR  default build/platform/asap7, for the netlist's cell models

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || { echo "FAIL: no source folder $SOURCE_ROOT"; exit 1; }
rtl=${RTL_DIR:-$source_root/rtl}
out=${1:-$root/build/checks/fourstate}
mkdir -p "$out"
log=$out/fourstate.log
: > "$log"

# Sources in the order of design.json, taken from the chosen folder
if [ -z "$NETLIST" ]; then
  sources=$(cd "$source_root" && python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "FAIL: design.json unreadable"
    exit 1
  }
  design=()
  for source in $sources; do
    design+=("$rtl/$(basename "$source")")
  done
fi

# A netlist's cells are modelled from their Liberty functions, because the
# kit's own Verilog holds only the RVT cells and the netlists use all three
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || { echo "FAIL: no netlist $NETLIST"; exit 1; }
  platform=${PLATFORM_DIR:-$root/build/platform/asap7}
  libraries=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz 2>/dev/null | head -1)
      [ -n "$library" ] || { echo "FAIL: no $group $vt Liberty under $platform"; exit 1; }
      libraries="$libraries read_liberty -ignore_miss_func -ignore_miss_dir $library;"
    done
    libraries="$libraries read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib;"
  done
  yosys -q -p "$libraries write_verilog -noattr $out/cells.v" > "$log" 2>&1 || {
    echo "FAIL: cell models (see $log)"
    exit 1
  }
  design=("$NETLIST" "$out/cells.v")
else
  design+=("$source_root/tests/unit/TIEHIx1_ASAP7_75t_R.sv" "$source_root/tests/unit/TIELOx1_ASAP7_75t_R.sv")
fi

# The kit's clock gate has no Icarus model of its own, so the behavioural one
# of the unit tests stands in
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb -I "$rtl" "${design[@]}" \
       "$source_root"/tb/models/*.sv "$source_root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$source_root/tb/fourstate_tb.sv" \
       >> "$log" 2>&1; then
  grep -i "error" "$log" | head -20
  echo "FAIL: fourstate bench does not build (see $log)"
  exit 1
fi

start=$(date +%s)
vvp -n "$out/fourstate.vvp" >> "$log" 2>&1
status=$?
grep -E "^(FAIL|PASS|reset released|[0-9]+ descriptors)" "$log"
echo "run time $(( $(date +%s) - start )) s, log $log"

if [ $status -ne 0 ] || grep -q "^FAIL" "$log" || [ "$(grep -E '^(PASS|FAIL)' "$log" | tail -1 | cut -c1-4)" != "PASS" ]; then
  echo "FAIL: fourstate"
  exit 1
fi
echo "PASS: fourstate"
