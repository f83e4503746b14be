#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Route the test top and count the block pins reached
# ----------------------------------------------------------------------------
# run.sh BLOCK_LEF WORK_DIR [OFFSET_UM]
# OFFSET_UM moves the block off the top's tracks (0.024 puts every pin half a
# track off, so it can be reached through a via only). PLATFORM_DIR defaults to
# the checkout's seven-layer platform and THREADS to 4. OPEN_PINS leaves the
# named block pins unconnected. The exit status is 0 only when every connected
# block pin is reached with no router marker.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ ! -f "$1" ]; then
    echo "no block LEF at $1"
    echo "result: fail"
    exit 1
fi
lef=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
mkdir -p "$2"
work=$(cd "$2" && pwd)
offset=${3:-0}
platform=${PLATFORM_DIR:-$root/build/platform/asap7}
threads=${THREADS:-4}

# Place and route
rm -f "$work/top_access.odb" "$work/top_access_drc.rpt"
status=0
BLOCK_LEF=$lef WORK_DIR=$work PLATFORM_DIR=$platform BLOCK_OFFSET=$offset \
    openroad -exit -no_init -threads "$threads" "$here/top_route.tcl" \
    > "$work/top_route.log" 2>&1 || status=$?
echo "route log: $work/top_route.log (exit $status)"
grep -m1 'block pins by edge' "$work/top_route.log" || true
grep '^left open' "$work/top_route.log" || true
planar=$(sed -n 's/^#macroValidPlanarAp *= *//p' "$work/top_route.log")
via=$(sed -n 's/^#macroValidViaAp *= *//p' "$work/top_route.log")
none=$(sed -n 's/^#macroNoAp *= *//p' "$work/top_route.log")
echo "block access points: planar ${planar:-none}, via ${via:-none}, pins without ${none:-none}"

# A router error stops the run before the database is written
if grep -q '^\[ERROR' "$work/top_route.log"; then
    grep '^\[ERROR' "$work/top_route.log" | head -20
    echo "router stopped with $(grep -c '^\[ERROR' "$work/top_route.log") errors, no pin counted"
    echo "result: fail"
    exit 1
fi
if [ "$status" -ne 0 ] || [ ! -f "$work/top_access.odb" ]; then
    tail -5 "$work/top_route.log"
    echo "no routed database, no pin counted"
    echo "result: fail"
    exit 1
fi

# Pins and markers
openroad -python -exit "$here/pins_reached.py" "$work/top_access.odb" \
    > "$work/pins_reached.log" 2>&1
grep -v 'swig\|^\[\|^OpenROAD\|^Features\|^This program\|^Components' "$work/pins_reached.log"
markers=$(grep -c '^violation type' "$work/top_access_drc.rpt" 2>/dev/null || true)
markers=${markers:-0}
echo "router markers: $markers"
if [ "$markers" -gt 0 ]; then
    grep -A1 '^violation type' "$work/top_access_drc.rpt" | grep -v '^--' | sort | uniq -c | sort -rn | head -10
fi
if grep -q 'block pins reached: \([0-9]*\) of \1$' "$work/pins_reached.log" && [ "$markers" -eq 0 ]; then
    echo "result: pass"
else
    echo "result: fail"
    exit 1
fi
