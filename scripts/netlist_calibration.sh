#!/usr/bin/env bash
# usage: netlist_calibration.sh SDF SDF_LOG
set -uo pipefail
cd "$(dirname "$0")/.."

final=${FINAL:-build/atoll_tc/final/atoll_tc}
out=${NETLIST_CALIBRATION_DIR:-build/checks/netlist_calibration}
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
test=${CALIBRATION_TEST:-calibration}
period=${CALIBRATION_PERIOD_NS:-0.888889}
seed=${CALIBRATION_SEED:-1}
# the RTL and bench of the layout: a design description and the folder that holds its rtl/ and tb/
design_json=${DESIGN_JSON:-design.json}
sources=${DESIGN_SOURCES:-.}

fail() {
  echo "netlist calibration: FAIL, $1"
  exit 1
}

sdf=${1:-}
sdf_log=${2:-}
if [ -z "$sdf" ] || [ ! -s "$sdf" ]; then
  fail "no SDF given or '$sdf' is empty"
fi
if [ -z "$sdf_log" ] || ! grep -q '^netlist delays: wrote ' "$sdf_log"; then
  fail "no finished log of the SDF run given ('$sdf_log')"
fi
if [ ! -s "$final.v" ]; then
  fail "no netlist $final.v"
fi
if [ ! -d "$cell_models" ]; then
  fail "no cell models at '$cell_models' (FLOW_HOME unset or kit missing)"
fi
mkdir -p "$out/cells" "$out/netlist" "$out/rtl" || fail "cannot create $out"
rm -f "$out/netlist/rtl_sim.log" "$out/rtl/rtl_sim.log"

# LVT and SLVT copies of the RVT models, as in the scan shift check
if ! python3 - "$cell_models" "$out/cells" <<'EOF'
import glob, os, re, sys
source, target = sys.argv[1], sys.argv[2]
files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v")))
if len(files) < 5:
    sys.exit(f"expected five cell model files in {source}")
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

# the netlist as atoll_tc_layout without its fill and tap cells, in the bench's time unit, inside an
# atoll_tc that stands for a chip whose trees are balanced to the block's mean arrivals. the bench
# drives and samples half a cycle from its edges, which the SS outputs do not meet once the tree's
# delay is added, so each clock edge is held back by its last period less the mean arrival. the
# block's registers then see every edge at the bench's following edge, to within the drift of one
# period, and the first edge of each clock is dropped.
if ! python3 - "$final.v" "$sdf_log" "$out/netlist" <<'EOF'
import os, re, sys
source, log, target = sys.argv[1:]
pattern = r"^mean arrival (\w+) (-?[0-9.]+) ps over \d+ registers$"
arrivals = {m.group(1): float(m.group(2)) for m in re.finditer(pattern, open(log).read(), re.M)}
clocks = ["core_clk", "cfg_clk", "rx_clk_a", "rx_clk_b", "rx_clk_i", "tx_clk"]
missing = [clock for clock in clocks if clock not in arrivals]
if missing:
    sys.exit(f"{log} gives no mean arrival for {' '.join(missing)}")

physical = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\);\s*$")
declaration = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);\s*$")
ports = []
dropped = 0
with open(source) as lines, open(os.path.join(target, "atoll_tc.v"), "w") as output:
    output.write("`timescale 1ns/1fs\n")
    first = lines.readline()
    if not first.startswith("module atoll_tc ("):
        sys.exit(f"{source} does not start with module atoll_tc")
    output.write(first.replace("module atoll_tc (", "module atoll_tc_layout (", 1))
    for line in lines:
        match = declaration.match(line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        if physical.match(line):
            dropped += 1
            continue
        output.write(line)
if dropped == 0:
    sys.exit("no fill or tap cell found, so the netlist is not the final one")

def typed(width, name):
    return f"{width} {name}" if width else name

lines = ["`timescale 1ns/1fs", "module atoll_tc (" + ", ".join(name for _, _, name in ports) + ");"]
for direction, width, name in ports:
    lines.append(f"  {direction} {typed(width, name)};")
connections = []
for direction, width, name in ports:
    if name in arrivals:
        lines += [f"  logic {name}_late = 1'b0;",
                  f"  realtime {name}_last = 0.0, {name}_period = 0.0;",
                  f"  always @(posedge {name}) begin",
                  f"    if ({name}_last > 0.0) {name}_period = $realtime - {name}_last;",
                  f"    {name}_last = $realtime;",
                  "  end",
                  f"  always @({name}) if ({name}_period > 0.0) {name}_late <= #({name}_period - {arrivals[name] / 1000:.4f}) {name};"]
        connections.append(f".{name}({name}_late)")
    else:
        connections.append(f".{name}({name})")
lines.append("  atoll_tc_layout layout (" + ", ".join(connections) + ");")
lines.append("endmodule")
open(os.path.join(target, "atoll_tc_balanced.sv"), "w").write("\n".join(lines) + "\n")
print(f"netlist calibration: {dropped} fill and tap cells left out, clocks ahead by their mean arrival: "
      + ", ".join(f"{clock} {arrivals[clock]:.1f} ps" for clock in clocks))
EOF
then
  fail "netlist not prepared"
fi

# one delay per edge, midway between the early and the late one as in the layout offsets. the
# timing checks stay out because the synchronizers sample asynchronous data and a violation would
# make them unknown, and the SRAM entries stay out because their models are behavioural.
if ! python3 - "$sdf" "$out/netlist/atoll_tc.sdf" <<'EOF'
import re, sys
source, target = sys.argv[1], sys.argv[2]
triple = re.compile(r"\((-?[0-9.]+)::(-?[0-9.]+)\)")
def midway(match):
    value = (float(match.group(1)) + float(match.group(2))) / 2
    return f"({value:.4f}:{value:.4f}:{value:.4f})"
cells = 0
with open(source) as lines, open(target, "w") as output:
    block = []
    depth = 0
    for line in lines:
        if depth == 0 and line.strip() == '(CELLTYPE "atoll_tc")':
            sys.exit("the SDF has a top cell entry outside a CELL block")
        if depth == 0 and line.strip() == "(CELL":
            block = [line]
            depth = 1
            continue
        if depth > 0:
            block.append(line)
            depth += line.count("(") - line.count(")")
            if depth > 0:
                continue
            if any('CELLTYPE "fakeram' in item for item in block):
                continue
            kept = []
            skip = 0
            for item in block:
                if skip == 0 and item.strip() == "(TIMINGCHECK":
                    skip = 1
                    continue
                if skip > 0:
                    skip += item.count("(") - item.count(")")
                    continue
                kept.append(item)
            text = "".join(kept).replace('(CELLTYPE "atoll_tc")', '(CELLTYPE "atoll_tc_layout")')
            output.write(triple.sub(midway, text))
            cells += 1
            continue
        output.write(line)
if depth != 0 or cells == 0:
    sys.exit("the SDF ends inside a cell, or has none")
print(f"netlist calibration: {cells} cells of delays")
EOF
then
  fail "SDF not prepared"
fi

# the SRAM models with the read delay of their timing model, since a read that changes rd_out at the
# clock pin itself races the capturing registers, whose clock comes later through the tree
read_ps=$(grep -A4 'CELLTYPE "fakeram' "$sdf" | grep -o 'IOPATH clk rd_out\[0\] ([0-9.]*::[0-9.]*)' | grep -o '([0-9.]*' | tr -d '(' | sort -u)
if [ "$(echo "$read_ps" | wc -w)" -ne 1 ]; then
  fail "expected one SRAM read delay in the SDF, found '$read_ps'"
fi
for model in tb/models/fakeram7_*.sv; do
  sed "s/rd_out <= memory/rd_out <= #($read_ps * 1ps) memory/" "$model" > "$out/netlist/$(basename "$model")"
  grep -q "rd_out <= #($read_ps \* 1ps) memory" "$out/netlist/$(basename "$model")" || fail "no read to delay in $model"
done

# bench files as in the sign-off build, the netlist in place of the RTL
bench() {
  echo "+incdir+$(realpath tests/cases)"
  echo "+incdir+$(realpath tb/models)"
  echo "+incdir+$(realpath tb)"
  echo "+incdir+$(realpath rtl)"
  echo "+test=$test"
  echo "+period_ns=$period"
}
{
  bench
  echo "+netlist_sdf=$(realpath "$out/netlist/atoll_tc.sdf")"
  cat "$out/cells/cells.f"
  realpath "$sources/rtl/atoll_pkg.sv" "$out/netlist/atoll_tc.v" "$out/netlist/atoll_tc_balanced.sv" "$out"/netlist/fakeram7_*.sv \
    "$sources/tb/atoll_model_pkg.sv" "$sources/tb/atoll_tc_tb.sv" \
    scripts/netlist_calibration.sv
} > "$out/netlist/rtl_sim.f" || fail "netlist file list not built"
{
  bench
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" | xargs realpath
  realpath tb/models/fakeram7_*.sv "$sources/tb/atoll_model_pkg.sv" "$sources/tb/atoll_tc_tb.sv"
  realpath "$cell_models"/asap7sc7p5t_SEQ_RVT_*.v
} > "$out/rtl/rtl_sim.f" || fail "RTL file list not built"

# the RTL and the netlist with the same seed, so that both see the same traffic
make -s -f tools/sim.mk "$out/rtl/rtl_sim.log" SIM_TOP=atoll_tc_tb SIM_SEED="$seed" &
rtl_job=$!
make -s -f tools/sim.mk "$out/netlist/rtl_sim.log" SIM_TOP=atoll_tc_tb SIM_SEED="$seed"
netlist_status=$?
wait $rtl_job
rtl_status=$?

status=0
for run in rtl netlist; do
  log=$out/$run/rtl_sim.log
  if [ ! -s "$log" ] || [ "$(grep -c '^COMPENSATION [abi] ' "$log")" -ne 3 ]; then
    [ -s "$log" ] && tail -20 "$log"
    echo "netlist calibration: FAIL, the $run run gave no full calibration, see $log"
    status=1
  fi
done
[ "$rtl_status" -eq 0 ] || { echo "netlist calibration: FAIL, the RTL run ended with $rtl_status"; status=1; }
[ "$netlist_status" -eq 0 ] || { echo "netlist calibration: FAIL, the netlist run ended with $netlist_status"; status=1; }
[ "$status" -eq 0 ] || exit 1

# per port and direction: calibration value of each run in ns x 2^16, and the netlist's shift in ps
python3 - "$out/rtl/rtl_sim.log" "$out/netlist/rtl_sim.log" <<'EOF' || exit 1
import re, sys
runs = []
for path in sys.argv[1:]:
    text = open(path).read()
    frames = {(m.group(1), m.group(2)): int(m.group(3))
              for m in re.finditer(r"^calibration port ([abi]) (ingress|egress): (\d+) frames,", text, re.M)}
    values = {}
    for m in re.finditer(r"^COMPENSATION ([abi]) (-?\d+) (-?\d+)$", text, re.M):
        values[(m.group(1), "ingress")] = int(m.group(2))
        values[(m.group(1), "egress")] = int(m.group(3))
    if len(frames) != 6 or len(values) != 6:
        sys.exit(f"netlist calibration: FAIL, {path} has {len(frames)} port lines and {len(values) // 2} COMPENSATION lines")
    runs.append((frames, values))
print(f"{'port':<5} {'dir':<8} {'rtl_frames':>10} {'net_frames':>10} {'rtl_value':>9} {'net_value':>9} {'shift_ps':>8}")
for port in "abi":
    for direction in ("ingress", "egress"):
        key = (port, direction)
        shift = runs[1][1][key] - runs[0][1][key]
        print(f"{port:<5} {direction:<8} {runs[0][0][key]:>10} {runs[1][0][key]:>10} {runs[0][1][key]:>9} "
              f"{runs[1][1][key]:>9} {shift / 65.536:>+8.1f}")
EOF
echo "netlist calibration: done"
