#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Route each macro pad variant and count markers
# ----------------------------------------------------------------------------
# run.sh SOURCE_ODB OUT_DIR [VARIANT...]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source_odb=$1
out=$2
shift 2
variants=${*:-across outside_touch outside_overlap pin_centre pad_outside}
mkdir -p "$out"
for variant in $variants; do
    openroad -python -exit "$here/pad_variant.py" "$source_odb" "$variant" "$out/$variant.odb" \
        > "$out/$variant.access.log" 2>&1
    status=0
    PAD_DB=$out/$variant.odb PAD_DRC=$out/$variant.drc \
        openroad -exit -no_init -threads 3 "$here/pad_route.tcl" > "$out/$variant.route.log" 2>&1 || status=$?
    markers=$(grep -c '^violation type' "$out/$variant.drc" 2>/dev/null || true)
    with_macro=$(grep -A1 '^violation type' "$out/$variant.drc" 2>/dev/null | grep -c 'inst:u_' || true)
    unvisited=$(grep -c 'pin not visited' "$out/$variant.route.log" || true)
    printf '%-16s exit %-3s markers %-6s with a macro %-6s pins not visited %s\n' \
        "$variant" "$status" "${markers:-none}" "$with_macro" "$unvisited"
done
