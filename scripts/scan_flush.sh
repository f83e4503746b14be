#!/bin/bash
# ----------------------------------------------------------------------------
# scan_flush.sh  Shift simulation through every scan chain
# ----------------------------------------------------------------------------
# usage: scripts/scan_flush.sh [BUILD_DIR]
#   NETLIST       netlist to simulate, else one is written from DATABASE
#   DATABASE      default build/coronet_ce/3_place.odb
#   CHAIN_REPORT  default build/coronet_ce/2_3_scan_chains.rpt
#   PLATFORM_DIR  default build/platform/asap7

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/scan_flush}
database=${DATABASE:-$root/build/coronet_ce/3_place.odb}
report=${CHAIN_REPORT:-$root/build/coronet_ce/2_3_scan_chains.rpt}
platform=${PLATFORM_DIR:-$root/build/platform/asap7}
mkdir -p "$out"
log=$out/scan_flush.log
: > "$log"

fail() {
  echo "FAIL: $1"
  exit 1
}

# ============================================================================
# Chain lengths
# ============================================================================

[ -f "$report" ] || fail "no chain report $report"
awk 'NR > 1 && NF > 0 {
       if ($1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/) { bad = 1; exit }
       if ($1 in length_of) { bad = 1; exit }
       length_of[$1] = $3
     }
     END {
       if (bad) exit 1
       for (chain = 0; chain < 16; chain++) {
         if (!(chain in length_of)) exit 1
         printf "%x\n", length_of[chain]
       }
       if (length(length_of) != 16) exit 1
     }' "$report" > "$out/lengths.hex" || fail "$report does not list chains 0 to 15 once each"

# ============================================================================
# Netlist
# ============================================================================

# Taps and other cells without pins have no model and no function
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "no netlist $NETLIST"
  source_netlist=$NETLIST
else
  [ -f "$database" ] || fail "no database $database"
  source_netlist=$out/written.v
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$source_netlist" > "$out/write_netlist.tcl"
  openroad -exit -no_init -threads 4 "$out/write_netlist.tcl" >> "$log" 2>&1 \
    || fail "write_verilog from $database (see $log)"
fi
grep -v -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "$source_netlist" > "$out/netlist.v"

# ============================================================================
# Cell models
# ============================================================================

# Yosys builds each cell's model from its Liberty function. It leaves out the
# clock gate, whose statetable it does not read, so the behavioural clock gate
# of the unit tests stands in.
libraries=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no $group $vt Liberty under $platform"
    libraries="$libraries read_liberty -ignore_miss_func -ignore_miss_dir $library;"
  done
  library=$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  [ -f "$library" ] || fail "no $library"
  libraries="$libraries read_liberty -ignore_miss_func $library;"
done
yosys -q -p "$libraries write_verilog -noattr $out/cells.v" >> "$log" 2>&1 || fail "cell models (see $log)"

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb "$out/netlist.v" "$out/cells.v" \
    "$root"/tb/models/*.sv "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$root/tb/scan_flush_tb.sv" \
    >> "$log" 2>&1 || { grep -i error "$log" | head -20; fail "scan flush bench does not build (see $log)"; }

start=$(date +%s)
vvp -n "$out/scan_flush.vvp" +lengths="$out/lengths.hex" >> "$log" 2>&1
status=$?
grep -E "^(chain|PASS|FAIL)" "$log"
echo "run time $(( $(date +%s) - start )) s, log $log"

if [ $status -ne 0 ] || grep -q "FAIL" "$log" || [ "$(grep -E '^(PASS|FAIL)' "$log" | tail -1 | cut -c1-4)" != "PASS" ]; then
  echo "FAIL: scan flush"
  exit 1
fi
echo "PASS: scan flush"
