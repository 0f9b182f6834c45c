#!/usr/bin/env bash
# runs the top-level bench on inputs that do not suit the core period it is given, and expects each run to
# fail on the one check that the input is meant to trip
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BAD_INPUTS_DIR:-build/bench_grade/bad_inputs}
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "bench bad inputs: FAIL, $1"
  exit 1
}

if [ ! -d "$cell_models" ]; then
  fail "no cell models at '$cell_models' (FLOW_HOME unset or kit missing)"
fi

# each case is the design description that gives the RTL grade, the compensation table, the check that must
# fail and the plusargs of its run
cases=(
  "design_1g25.json  tests/cases             compensation_period              +test=errors +period_ns=0.8"
  "design.json       tests/cases/grade_1g25  compensation_period              +test=errors +period_ns=0.888889"
  "design_1g25.json  tests/cases/grade_1g25  time_rate                        +test=burst_ppm +period_ns=0.8 +increment=0E38E38E4 +burst_ns=10000"
  "design_1g25.json  tests/cases/grade_1g25  pdelay_interval_ticks            +test=errors +period_ns=0.8 +pdelay_interval=1098632"
  "design.json       tests/cases             pdelay_interval_ticks            +test=errors +period_ns=0.888889 +pdelay_interval=1220703"
  "design_1g25.json  tests/cases/grade_1g25  sync_expiry_ticks                +test=sync +period_ns=0.8 +sync_expiry=8"
  "design.json       tests/cases             sync_expiry_ticks                +test=sync +period_ns=0.888889 +sync_expiry=9"
  "design.json       tests/cases/grade_1g25  reset_increment                  +test=errors +period_ns=0.8"
  "design.json       tests/cases             period                           +test=errors"
  "design_1g25.json  tests/cases/grade_1g25  reset_ticks                      +test=release +period_ns=0.8000002"
  "design_1g25.json  tests/cases/grade_1g25  pdelay_counters                  +test=pdelay +period_ns=0.8 +count_bound_period_ns=2.0"
  "design.json       tests/cases             first_link_delay                 +test=resets +period_ns=0.888889 +count_bound_period_ns=2.0"
  "design.json       tests/cases             watchdog                         +test=burst_ppm +period_ns=0.888889 +burst_ns=160000"
  "design_1g25.json  tests/cases/grade_1g25  reopen_window                    +test=release +period_ns=0.8 +reopen_skew=0.7"
)

build_name() {
  echo "${1%.json}_$(echo "$2" | tr '/' '_')"
}

builds=$(for entry in "${cases[@]}"; do echo "$entry" | awk '{print $1, $2}'; done | sort -u | tr ' ' ':')
for pair in $builds; do
  design=${pair%%:*}
  table=${pair#*:}
  [ -s "$design" ] || fail "no design description $design"
  [ -s "$table/atoll_compensation.svh" ] || fail "no compensation table in $table"
done

# the design's files and the bench as in the sign-off build, with the kit's clock gate model
for pair in $builds; do
  design=${pair%%:*}
  table=${pair#*:}
  build="$out/$(build_name "$design" "$table")"
  mkdir -p "$build" || fail "cannot create $build"
  {
    echo "+incdir+$(realpath "$table")"
    echo "+incdir+$(realpath tb)"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" | xargs realpath
    realpath tb/models/fakeram7_*.sv tb/atoll_model_pkg.sv tb/atoll_tc_tb.sv
    realpath "$cell_models"/asap7sc7p5t_SEQ_RVT_*.v
  } > "$build/batch.f" || fail "file list of $design with $table not built"
  : > "$build/lanes.txt"
  for entry in "${cases[@]}"; do
    read -r case_design case_table check arguments <<< "$entry"
    [ "$case_design" = "$design" ] && [ "$case_table" = "$table" ] && echo "$arguments" >> "$build/lanes.txt"
  done
done

# three builds at a time, two rows at a time each, so that no more than six threads run
for pair in $builds; do
  build="$out/$(build_name "${pair%%:*}" "${pair#*:}")"
  rm -f "$build/batch/records.txt"
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  make -s -f tools/sim.mk "$build/batch/records.txt" SIM_TOP=atoll_tc_tb SIM_JOBS=2 SIM_BUILD_THREADS=2 > /dev/null 2>&1 &
done
wait

# a case passes when its run ends with BENCH FAIL and the intended check is the only one that failed
caught=0
missed=0
for pair in $builds; do
  design=${pair%%:*}
  table=${pair#*:}
  build="$out/$(build_name "$design" "$table")"
  row=0
  for entry in "${cases[@]}"; do
    read -r case_design case_table check arguments <<< "$entry"
    [ "$case_design" = "$design" ] && [ "$case_table" = "$table" ] || continue
    log="$build/batch/rows/$row/stdout"
    name="$arguments on $design with $table"
    listed=$(sed -n "$((row + 1))p" "$build/batch/rows.txt" 2>/dev/null)
    row=$((row + 1))
    if [ "$listed" != "$((row - 1)) $arguments" ]; then
      echo "bad input $name: FAIL, not among the simulator's rows (see $build/batch.log)"
      missed=$((missed + 1))
      continue
    fi
    if [ ! -s "$log" ]; then
      echo "bad input $name: FAIL, no output (see $build/batch.log)"
      missed=$((missed + 1))
      continue
    fi
    failed=$(sed -n 's/^check \([a-z_]*\) failed [0-9]* times$/\1/p' "$log" | sort -u | tr '\n' ' ')
    if grep -q '^BENCH PASS' "$log"; then
      echo "bad input $name: FAIL, the bench passed"
      missed=$((missed + 1))
    elif ! grep -q 'BENCH FAIL' "$log"; then
      echo "bad input $name: FAIL, the run did not finish, see $log"
      missed=$((missed + 1))
    elif [ "$failed" != "$check " ]; then
      echo "bad input $name: FAIL, expected only $check to fail, failed: ${failed:-none}"
      missed=$((missed + 1))
    else
      echo "bad input $name: caught by $check ($(grep -m1 "^FAIL $check " "$log" | sed 's/^FAIL [a-z_]* at [0-9.]* ns: //'))"
      caught=$((caught + 1))
    fi
  done
done
echo "bench bad inputs: $caught caught, $missed not"
[ "$missed" -eq 0 ] && [ "$caught" -eq "${#cases[@]}" ]
