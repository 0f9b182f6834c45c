#!/usr/bin/env bash
# usage: check_calibration_table.sh [CALIBRATION_LOG] [TABLE]
set -uo pipefail
cd "$(dirname "$0")/.."

log=${1:-build/signoff/full/bench/run.test=calibration.log}
table=${2:-tests/cases/atoll_compensation.svh}

if [ ! -s "$log" ]; then
  echo "calibration table: FAIL, no calibration log $log"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$log"; then
  echo "calibration table: FAIL, the calibration run in $log did not pass"
  exit 1
fi

# the table that the bench programs must be the one that this calibration run writes
made=$(mktemp)
trap 'rm -f "$made"' EXIT
if ! tclsh tests/cases/make_compensation.tcl "$log" > "$made"; then
  echo "calibration table: FAIL, no table from $log"
  exit 1
fi
grep '^COMPENSATION' "$log"
if ! cmp -s "$made" "$table"; then
  echo "calibration table: FAIL, $table is not the table of this calibration run:"
  diff "$table" "$made"
  exit 1
fi
echo "calibration table: PASS, $table equals the table of $log"
