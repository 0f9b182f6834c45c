#!/usr/bin/env bash
# the landing checks, three groups side by side: sign-off's function checks of the release (the RTL and
# bench of release 1.1 with the metal ECO's patches), the flow through global placement of the release 1.1
# layout with its checks, and the project's unit benches and four-state reset check on the patched RTL
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
if ! make --no-print-directory eco-sources > "$out/eco_sources.log" 2>&1; then
  tail -20 "$out/eco_sources.log"
  echo "ci: 0 passed, 1 failed (the patches of eco/ do not apply)"
  exit 1
fi
signoff_checks=${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}

( signoff run signoff/atoll_tc_eco.toml --only "$signoff_checks" --out "$out/function" > "$out/function.log" 2>&1 ) &
function_job=$!
( make ci-flow THREADS=8 > "$out/flow.log" 2>&1 ) &
flow_job=$!
( UNIT_ROOT=build/eco_src UNIT_JOBS=4 scripts/run_unit_tests.sh > "$out/unit.log" 2>&1 \
  && DESIGN_JSON=eco/design.json scripts/check_reset_x.sh > "$out/reset_x.log" 2>&1 ) &
unit_job=$!

passed=0
failed=0
report() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ]; then
    echo "ci $name: PASS"
    passed=$((passed + 1))
  else
    echo "ci $name: FAIL (exit $status, see $log)"
    failed=$((failed + 1))
  fi
  tail -25 "$log"
}

wait $function_job
report "sign-off $signoff_checks" $? "$out/function.log"
wait $unit_job
status=$?
report "unit benches" $status "$out/unit.log"
[ -f "$out/reset_x.log" ] && tail -2 "$out/reset_x.log"
wait $flow_job
report "flow through global placement" $? "$out/flow.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
