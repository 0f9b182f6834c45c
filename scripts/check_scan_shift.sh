#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_SHIFT_DIR:-build/checks/scan}
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan-shift: FAIL, $1"
  exit 1
}

# the newest stage netlist after scan stitching, unless one is given
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$(ls -t build/atoll_tc/[2-9]_*.v 2>/dev/null | grep -v '_equiv\.v$' | head -1)
fi
if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  fail "no stitched netlist (looked for build/atoll_tc/[2-9]_*.v)"
fi
if [ ! -d "$cell_models" ]; then
  fail "no cell models at '$cell_models' (FLOW_HOME unset or kit missing)"
fi
echo "scan-shift: netlist $netlist"
mkdir -p "$out/cells" || fail "cannot create $out"
rm -f "$out/gate_sim.log" "$out/scan_chains.svh"

# chains traced from the netlist: length, inversion and clock port of each
python3 tests/scan/scan_chains.py "$netlist" atoll_tc "$out/scan_chains.svh" || fail "chains not traced"

# the kit models RVT cells only, so LVT and SLVT copies get renamed modules, without the UDPs
# that the RVT files already define
if ! python3 - "$cell_models" "$out/cells" <<'EOF'
import glob, os, re, sys
source, target = sys.argv[1], sys.argv[2]
files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(source, "empty.v")]
if len(files) < 6:
    sys.exit(f"expected six cell model files in {source}")
listing = []
for path in files:
    listing.append(os.path.abspath(path))
    text = open(path).read()
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    for vt in ("L", "SL"):
        copy = os.path.join(target, os.path.basename(path).replace("RVT", vt + "VT").replace(".v", f"_{vt}.v"))
        open(copy, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        listing.append(os.path.abspath(copy))
open(os.path.join(target, "cells.f"), "w").write("\n".join(listing) + "\n")
EOF
then
  fail "cell models not prepared"
fi

{
  echo "+incdir+$(realpath "$out")"
  cat "$out/cells/cells.f"
  realpath "$netlist"
  sed '/^$/d' tests/scan/files.f | xargs realpath
} > "$out/gate_sim.f" || fail "file list not built"

make -s -f tools/sim.mk "$out/gate_sim.log" SIM_TOP=atoll_scan_tb
status=$?
log="$out/gate_sim.log"

if [ ! -s "$log" ]; then
  fail "the simulator left no log (exit $status)"
fi
sed -n '/^chain  clock/,/^scan-shift: \(PASS\|FAIL\)/p' "$log"
if [ "$status" -eq 0 ] && grep -q '^scan-shift: PASS' "$log"; then
  exit 0
fi
if ! grep -q '^scan-shift: \(PASS\|FAIL\)' "$log"; then
  tail -20 "$log"
  fail "the bench did not finish (exit $status), see $log"
fi
exit 1
