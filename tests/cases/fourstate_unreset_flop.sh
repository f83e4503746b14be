#!/bin/bash
# ----------------------------------------------------------------------------
# fourstate_unreset_flop.sh  RTL copy with one request valid bit unreset
# ----------------------------------------------------------------------------
# usage: tests/cases/fourstate_unreset_flop.sh OUT_DIR
# Bad input for scripts/fourstate.sh: the request queue's valid bits keep
# their unknown start value through reset.

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: $0 OUT_DIR}
rm -rf "$out"
mkdir -p "$out"
cp "$root"/rtl/*.sv "$out"/

# Exactly one line goes, or the case is not what it claims
target=$out/ce_request_input.sv
before=$(wc -l < "$target")
sed -i "/^      entry_valid_q <= 2'b00;\$/d" "$target"
after=$(wc -l < "$target")
if [ $((before - after)) -ne 1 ]; then
  echo "fourstate_unreset_flop: expected to remove one reset line, removed $((before - after))"
  exit 1
fi
echo "wrote $out (entry_valid_q of ce_request_input not reset)"
