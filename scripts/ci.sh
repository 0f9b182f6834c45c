#!/usr/bin/env bash
# the landing checks, side by side: sign-off's function checks, the bench at the 1.25 GHz grade on its own RTL, the flow
# through global placement with its checks, and the project's unit benches and four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
signoff_checks=${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}

( signoff run signoff/atoll_tc.toml --only "$signoff_checks" --out "$out/function" > "$out/function.log" 2>&1 ) &
function_job=$!
( signoff run signoff/atoll_tc_1g25.toml --only bench --out "$out/grade_1g25" -j 2 > "$out/grade_1g25.log" 2>&1 ) &
grade_job=$!
( make ci-flow THREADS=8 > "$out/flow.log" 2>&1 ) &
flow_job=$!
( UNIT_JOBS=4 scripts/run_unit_tests.sh > "$out/unit.log" 2>&1 && scripts/check_reset_x.sh > "$out/reset_x.log" 2>&1 ) &
unit_job=$!

passed=0
failed=0
report() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (OPEN|PARTIAL .*; open: )' "$log"; then
    echo "ci $name: PASS, open items as listed in signoff/pending"
    passed=$((passed + 1))
  elif [ "$status" -eq 0 ]; then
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
wait $grade_job
report "bench at core_clk 0.8 ns" $? "$out/grade_1g25.log"
wait $unit_job
status=$?
report "unit benches" $status "$out/unit.log"
[ -f "$out/reset_x.log" ] && tail -2 "$out/reset_x.log"
wait $flow_job
report "flow through global placement" $? "$out/flow.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
