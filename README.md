# Atoll-TC

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox in a 25G substation switch: two ring ports (A and B) and an interlink (I), each 25GBASE-R, with a 64-bit valid/ready fabric stream and an 80-bit timestamp sideband per port and direction, and 32-bit AXI4-Lite configuration. It timestamps every frame at the PCS interface, adds residence time (and the ingress link delay for a peer-to-peer Sync) to the correction field of cut-through event messages, regenerates the FCS, runs one-step peer delay on every port, and pairs the two copies of each Sync from the two ring directions. It is one flat block, `atoll_tc`, in ASAP7 at a 1.125 GHz core clock with six clock domains and seven SRAM macros, to be signed off in modes `func` and `shift` at SS and FF. The block is flat, so sign-off's timing is its flat timing.

![Routed layout of run wt-0855: signal wires on M5, M6 and M7 and the SRAM outlines](runs/wt-0855.png)

The specification, the interface document, the design review and the integration notes are in `doc/`. Run records and their table are in `runs/`.

## Targets and results

Figures name the run that gave them. `wt-0855` is the working tree at 08:55 UTC on commit 5b74045 (run record in `runs/`); the bench figures come from sign-off's function checks on commit 046dd3e. Nothing is signed off yet: no whole sign-off run has been made.

| Target | Limit | Result | Run |
|---|---|---|---|
| Line rate, lowest port direction | at least 99.5% | 99.994% | bench `+test=workload`, 046dd3e |
| Largest timestamp error | at most 2.0 ns | 0.937 ns | bench `+test=workload`, 046dd3e |
| Largest mean error per port | at most 0.5 ns | 0.024 ns | bench `+test=workload`, 046dd3e |
| Receive latency | 3 rx + 6 core cycles (13.01 ns) | 10.45 ns worst | bench `+test=backpressure` |
| Transmit latency, acceptance to /S/ | 9 core + 5 tx cycles (20.8 ns) | 18.70 to 19.62 ns, equal for all frames within 0.92 ns | unit bench `atoll_tx_path_tb +test=burst` |
| Egress time of the slot grid over 1 ms bursts | within 2 ns | within 0.06 ns at ±100 ppm and trimmed increment | unit bench `atoll_tx_path_tb +test=burst` |
| Setup at SS, all clocks | no negative slack | +24.6 ps (core_clk) after routing; -103.7 ps at placement before repair | wt-0855 |
| Hold at SS and FF | no negative slack | +26.5 ps and +9.4 ps | wt-0855 |
| Insertion delay | at most 350 ps | core_clk 213 to 262 ps at SS, all clocks within | wt-0855 |
| Skew between core_clk and cfg_clk | at most 80 ps | 51.1 ps at SS, 31.9 ps at FF | wt-0855 |
| Gray buses, skew and delay | 400 ps and 800 ps | 50.6 ps and 153.6 ps worst, after global placement | head-d1ca1e0 |
| SLVT share | at most 35% | 9.1% | wt-0855 |
| Utilization | 54% | 55.9% after detailed placement | wt-0855 |
| Router DRC | none | 0 violations | wt-0855 |
| Clock-domain crossings | every crossing listed | sign-off `crossings` passes, 10 of 10 | wt-0855 |
| Size | about 50,000 cells | 119,387 cells after synthesis, 135,054 after routing | wt-0855 |
| Static IR drop | at most 2% | not run yet | |

## Status

Closed:
- Full RTL of every unit, at full function, with unit benches (`tests/unit/`, 18 cases, all passing).
- Top-level testbench and reference model written from the specification: 10 runs, of which 9 pass; the three locked bench goals are met.
- Constraints for `func` and `shift`, the flow from synthesis to a merged GDS (about 12 minutes on 8 threads), equivalence of the placed netlist against the RTL, sign-off's early checks, and the project's floorplan, scan, Gray-bus, four-state reset, scan shift, clock-tree, Vt-mix and utilization checks.

Open, each with its row in `signoff/pending` where sign-off sees it:
- The bench run `+test=sync` fails: a 65th master is not counted in STATS_OVERFLOW, and with 64 Syncs of one master pending at once most B copies are marked selected.
- Size: the design is about 2.4 times the planned 50,000 cells after routing. The locked planned size is 100,000 cells, so sign-off's size bar is looser than the requirements' estimate; the counts per unit are in the specification and `runs/`.
- Timing at placement misses 5% of the period on core_clk (-103.7 ps in the transmit grid's product path); repair closes it after the clock trees.
- No whole sign-off run yet, so power, IR drop, DRC and LVS decks, gate-level simulation, coverage and mutants have not been judged. Mutants need every bench run to pass first.
- RTL freeze and the fixed outline are not declared.

## Building and testing

The test command is

    make ci

which runs, side by side, sign-off's function checks (`signoff run signoff/atoll_tc.toml --only lock,design,bench`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan check, the Gray-bus report, equivalence of the placed netlist against the RTL, and sign-off's early checks on the placed DEF), and the unit benches with the four-state reset check. It took 17 minutes on this machine. `.ci/run` calls it.

Other targets: `make place` (through detailed placement), `make gds` (clock trees, routing, ECO, extraction and the GDS), `make signoff` (everything from the sources to the GDS, then the whole sign-off run and the project's own checks), `make own-checks`, `make unit`, `make check-reset-x`. Every stage keeps its database under `build/atoll_tc/` and reruns only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools that the README in `tools/` names with their versions and steps (everything that names them lives in `tools/`), OpenROAD, Verilator, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).
