#!/usr/bin/env bash
# builds every unit bench once in Verilator and runs the cases of tests/unit/runs.txt
set -uo pipefail
cd "$(dirname "$0")/.."

# UNIT_ROOT is a folder with rtl/, tb/ and tests/unit/ of its own, such as the patched copy of a metal ECO
build=${UNIT_BUILD:-$(pwd)/build/unit}
cd "${UNIT_ROOT:-.}" || exit 1
jobs=${UNIT_JOBS:-4}
mkdir -p "$build"
passed=0
failed=0

# build, one for each file list tests/unit/NAME.f; the top is NAME up to its first dot, so that one bench can
# build against another file list, such as another core clock grade
for name in $(awk '{print $1}' tests/unit/runs.txt tests/unit/bad_runs.txt | sort -u); do
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name%%.*}" -f "tests/unit/$name.f" --Mdir "$build/$name" -o sim \
      > "$build/$name.build.log" 2>&1; then
    echo "unit $name: FAIL (build, see $build/$name.build.log)"
    failed=$((failed + 1))
  fi
done

# run
while read -r top arguments; do
  [ -z "$top" ] && continue
  name="$top ${arguments:-}"
  log="$build/$top.$(echo "${arguments:-default}" | tr -c 'a-zA-Z0-9=.-' '_').log"
  if [ ! -x "$build/$top/sim" ]; then
    echo "unit $name: FAIL (not built)"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  timeout 600 "$build/$top/sim" $arguments > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -qw PASS "$log" && ! grep -qE "FAIL|%Error|Assertion failed" "$log"; then
    echo "unit $name: PASS (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "unit $name: FAIL (exit $status, see $log)"
    tail -3 "$log"
    failed=$((failed + 1))
  fi
done < tests/unit/runs.txt

# bad inputs: each run must stop on an error that matches its pattern, since the first error ends a run
while read -r top pattern arguments; do
  [ -z "$top" ] && continue
  name="$top ${arguments:-}"
  log="$build/bad.$top.$(echo "${arguments:-default}" | tr -c 'a-zA-Z0-9=.-' '_').log"
  if [ ! -x "$build/$top/sim" ]; then
    echo "unit bad input $name: FAIL (not built)"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$build/$top/sim" $arguments > "$log" 2>&1
  status=$?
  matched=$(grep -E '%Error' "$log" | grep -cE "$pattern")
  others=$(grep -E '%Error' "$log" | grep -v 'Verilog \$stop' | grep -vcE "$pattern")
  if [ $status -ne 0 ] && [ $status -ne 124 ] && ! grep -q 'BENCH PASS' "$log" && [ "$matched" -gt 0 ]; then
    echo "unit bad input $name: PASS, caught by $matched errors on '$pattern', $others others"
    passed=$((passed + 1))
  else
    echo "unit bad input $name: FAIL, not caught on '$pattern' (exit $status, see $log)"
    failed=$((failed + 1))
  fi
done < tests/unit/bad_runs.txt

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
