#!/bin/sh
# ----------------------------------------------------------------------------
# mutants.sh  Known-bad model variants that must fail
# ----------------------------------------------------------------------------

set -u
build=${1:-../build/model/mutants}
threads=${2:-4}
limit=${3:-300}
mkdir -p "$build"
survivors=0

# name, model, one-line change, text the verifier must report
while IFS='@' read -r name model change expect; do
  [ -z "$name" ] && continue
  sed "$change" "$model.m" > "$build/$name.m"
  if cmp -s "$model.m" "$build/$name.m"; then
    echo "mutant $name: change did not apply"
    survivors=$((survivors + 1))
    continue
  fi

  rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m" &&
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
    echo "mutant $name: build failed"
    survivors=$((survivors + 1))
    continue
  }

  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "$expect" "$build/$name.log"; then
    echo "mutant $name: caught ($expect)"
  else
    echo "mutant $name: SURVIVED (exit $status, log $build/$name.log)"
    survivors=$((survivors + 1))
  fi
done <<'EOF'
bump_cap@pipeline@s/^  BUMP_CAP      : 1;/  BUMP_CAP      : 2;/@descriptor carries a withdrawn route
no_scrub_clear@pipeline@s/if stage\[2\].stale_way\[w\] then/if false then/@descriptor carries a withdrawn route
no_close_mark@pipeline@s/^            stage\[s\].marked := true;/            stage[s].marked := false;/@close accepted on an ID that was not open
stale_before_s7@pipeline@s/^          stage\[s\].stale := true;/          if s < LAST_STAGE then stage[s].stale := true; end;/@descriptor carries a withdrawn route
stale_drop_when_full@pipeline@s/^        emit(stage\[7\]);/        clear_slot(stage[7]);/@one descriptor per request
no_cpout_rollback@messages@s/^  CPOUT_ROLLBACK  *: true;/  CPOUT_ROLLBACK : false;/@FM: first word inside CFG_DATA
no_cpin_commit@messages@s/^  CPIN_COMMIT  *: true;/  CPIN_COMMIT : false;/@an outstanding CFG_READ is still on its way
no_cpout_resend@messages@s/^  CPOUT_RESEND  *: true;/  CPOUT_RESEND : false;/@an outstanding CFG_READ is still on its way
core_writes_cp_notice@messages@s/^  CP_NOTICE_FROM_BRIDGE  *: true;/  CP_NOTICE_FROM_BRIDGE : false;/@first message after rst_cp_n is not EVENT cp_reset
EOF

if [ $survivors -ne 0 ]; then
  echo "mutants: $survivors not caught"
  exit 1
fi
echo "mutants: all caught"
