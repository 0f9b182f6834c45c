#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${RESET_X_DIR:-build/checks/reset_x}
icg_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "reset-x: FAIL, $1"
  exit 1
}

if [ ! -f "$icg_model" ]; then
  fail "no ICG cell model at '$icg_model' (FLOW_HOME unset or kit missing)"
fi
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/rtl_sim.log"

# the RTL in the order of the design description (DESIGN_JSON, design.json unless given), then the SRAM
# models, the bench and the kit's ICG model
if ! python3 - "$out/rtl_sim.f" "$icg_model" <<'EOF'
import json, os, sys
listing, icg = sys.argv[1], sys.argv[2]
files = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]
files += [line.strip() for line in open("tests/reset_x/files.f") if line.strip()]
files = [os.path.abspath(name) for name in files]
files.append(icg)
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing: " + " ".join(missing))
open(listing, "w").write("\n".join(files) + "\n")
EOF
then
  fail "file list not built"
fi

make -s -f tools/sim.mk "$out/rtl_sim.log" SIM_TOP=atoll_reset_x_tb
status=$?
log="$out/rtl_sim.log"

if [ ! -s "$log" ]; then
  fail "the simulator left no log (exit $status)"
fi
sed -n '/^reset-x: outputs checked/,/^reset-x: \(PASS\|FAIL\)/p' "$log"
if [ "$status" -eq 0 ] && grep -q '^reset-x: PASS' "$log"; then
  exit 0
fi
if ! grep -q '^reset-x: \(PASS\|FAIL\)' "$log"; then
  tail -20 "$log"
  fail "the bench did not finish (exit $status), see $log"
fi
exit 1
