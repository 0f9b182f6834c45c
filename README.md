# Atoll-TC

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox in a 25G substation switch: two ring ports (A and B) and an interlink (I), each 25GBASE-R, with a 64-bit valid/ready fabric stream and an 80-bit timestamp sideband per port and direction, and 32-bit AXI4-Lite configuration. It timestamps every frame at the PCS interface, adds residence time (and the ingress link delay for a peer-to-peer Sync) to the correction field of cut-through event messages, regenerates the FCS, runs one-step peer delay on every port, and pairs the two copies of each Sync from the two ring directions. It is one flat block, `atoll_tc`, in ASAP7 at a 1.125 GHz core clock with six clock domains and seven SRAM macros, to be signed off in modes `func` and `shift` at SS and FF. The block is flat, so sign-off's timing is its flat timing.

![Routed layout of run wt-0855: signal wires on M5, M6 and M7 and the SRAM outlines](runs/wt-0855.png)

The specification, the interface document, the design review and the integration notes are in `doc/`. Run records and their table are in `runs/`.

## Targets and results

Figures name the run that gave them; run records are in `runs/`. `wt-0855` and `wt-0956` are the working tree at 08:55 and 09:56 UTC (on commits 5b74045 and 23baf9c with later fixes); the bench figures come from sign-off's function checks on commit e6616f1, in which all ten bench runs pass. Nothing is signed off yet: no whole sign-off run has been made.

| Target | Limit | Result | Run |
|---|---|---|---|
| Line rate, lowest port direction | at least 99.5% | 99.994% | bench `+test=workload`, e6616f1 |
| Largest timestamp error | at most 2.0 ns | 0.937 ns | bench `+test=workload`, e6616f1 |
| Largest mean error per port | at most 0.5 ns | 0.024 ns | bench `+test=workload`, e6616f1 |
| Receive latency | 3 rx + 6 core cycles (13.01 ns) | 10.45 ns worst | bench `+test=backpressure` |
| Transmit latency, acceptance to /S/ | 9 core + 5 tx cycles (20.8 ns) | 18.70 to 19.62 ns | unit bench `atoll_tx_path_tb +test=burst` |
| Egress time of the slot grid, 1 ms bursts | within 2 ns | within 0.06 ns at ±100 ppm | unit bench `atoll_tx_path_tb +test=burst` |
| Setup at SS | no negative slack | +12.5 ps after routing (wt-0956); -54.1 ps at placement before repair (head-d8d5177) | wt-0956, head-d8d5177 |
| Hold at SS and FF | no negative slack | +26.0 ps and +6.6 ps | wt-0956 |
| Insertion delay | at most 350 ps | core_clk 225 to 273 ps at SS, every clock within | wt-0956 |
| Skew in each domain, core with cfg | at most 80 ps | 47.5 ps worst, 47.5 ps core with cfg, at SS | wt-0956 |
| Gray buses, skew and delay | 400 ps and 800 ps | 56.2 ps and 158.6 ps worst, after global placement | wt-0956 |
| SLVT share | at most 35% | 10.7% | wt-0956 |
| Utilization on the final layout | 54% | 56.9% (miss) | wt-0956 |
| Router DRC | none | 0 violations | wt-0956 |
| Clock-domain crossings | every crossing listed | sign-off `crossings` passes, 10 of 10 | wt-0855 |
| Scan chains | shift through every chain | 8 chains, 24,325 flops, all pass | wt-0956 |
| Size | about 50,000 cells | 119,848 after synthesis, 134,908 after routing | wt-0956 |
| Static IR drop | at most 2% | not run yet | |

## Status

Closed:
- RTL of every unit at full function, with unit benches (`tests/unit/`, 18 cases, all passing).
- Top-level testbench and reference model written from the specification: all 10 runs pass, and the three locked bench goals are met.
- Constraints for `func` and `shift`; the flow from synthesis to a merged GDS (about 12 to 15 minutes on 8 threads); equivalence of the placed netlist against the RTL; sign-off's early checks; the project's floorplan, scan, Gray-bus, four-state reset, scan shift, clock-tree and Vt-mix checks.

Open, each with its row in `signoff/pending` where sign-off or an own check sees it:
- Size: about 2.4 times the planned 50,000 cells after routing, with the elastic buffers at the accepted minimum of 6 entries. The locked planned size is 100,000 cells, so sign-off's size bar is looser than the requirements' estimate. Counts per unit are in the specification and `runs/`.
- Utilization on the final layout is 56.9% against 54%, because the die is sized at synthesis and repair adds about 12% of cells.
- Timing at placement misses the aim of -44 ps on core_clk by 10 ps (-54.1 ps in the register block's read multiplexer, head-d8d5177); repair closes it after the clock trees.
- Mutants: the benches catch 19 of 30 drawn mutants (63%, bar 85%) and 16 of the 20 in control logic (bar 70%); each survivor needs a better test (sign-off mutants check on commit a3dd604, 1,044 s).
- No whole sign-off run yet, so power, IR drop, DRC and LVS decks, gate-level simulation and coverage have not been judged, and the Gray-bus report has not been run after routing.
- RTL freeze and the fixed outline are not declared.

## Building and testing

The test command is

    make ci

which runs, side by side, sign-off's function checks (`signoff run signoff/atoll_tc.toml --only lock,design,bench,mutants`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan check, the Gray-bus report, equivalence of the placed netlist against the RTL, and sign-off's early checks on the placed DEF), and the unit benches with the four-state reset check. It took 14 minutes on this machine (commit 322687c, from a clean clone), the mutants running beside the flow. `.ci/run` calls it.

Other targets: `make place` (through detailed placement), `make gds` (clock trees, routing, ECO, extraction and the GDS), `make signoff` (everything from the sources to the GDS, then the whole sign-off run and the project's own checks), `make own-checks`, `make unit`, `make check-reset-x`. Every stage keeps its database under `build/atoll_tc/` and reruns only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools that the README in `tools/` names with their versions and steps (everything that names them lives in `tools/`), OpenROAD, Verilator, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).
