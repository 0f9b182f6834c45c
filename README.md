# Atoll-TC

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox in a 25G substation switch: two ring ports (A and B) and an interlink (I), each 25GBASE-R, with a 64-bit valid/ready fabric stream and an 80-bit timestamp sideband per port and direction, and 32-bit AXI4-Lite configuration. It timestamps every frame at the PCS interface, adds residence time (and the ingress link delay for a peer-to-peer Sync) to the correction field of cut-through event messages, regenerates the FCS, runs one-step peer delay on every port, and pairs the two copies of each Sync from the two ring directions. It is one flat block, `atoll_tc`, in ASAP7 at a 1.125 GHz core clock with six clock domains and seven SRAM macros, to be signed off in modes `func` and `shift` at SS and FF. The block is flat, so sign-off's timing is its flat timing.

![Routed layout of run head-e9cf18f: signal wires on M5, M6 and M7 and the SRAM outlines](runs/head-e9cf18f.png)

The specification, the interface document, the design review and the integration notes are in `doc/`. Run records and their table are in `runs/`.

## Targets and results

The RTL is frozen at commit 715d2ba, and the die at 263.25 x 175.5 um (derived in the specification, section Size). Layout figures come from run `head-e9cf18f`, the flow of commit e9cf18f on the frozen RTL, which one whole sign-off run judged in both modes at SS, TT and FF (`runs/head-e9cf18f.rst`). Commit 501e2db then left the smallest buffer out of the clock trees. Its run, `head-501e2db`, was judged again only by the layout and timing checks that the change touches, so the power, IR-drop, gate-level and function figures below are those of `head-e9cf18f`. The bench, coverage and mutant figures come from the landing checks on commits 341d433 and fe3ff86, and the bench is that of commit 7a26ed7.

| Target | Limit | Result | Run |
|---|---|---|---|
| Line rate, lowest port direction | at least 99.5% | 99.994% | bench `+test=workload`, landing checks on 341d433 |
| Largest timestamp error | at most 2.0 ns | 0.937 ns (port I ingress) | same |
| Largest mean error per port | at most 0.5 ns | 0.024 ns (port I ingress) | same |
| Receive latency | 3 rx + 6 core cycles (13.01 ns) | 10.45 ns worst | bench `+test=backpressure` |
| Transmit latency, acceptance to /S/ | 9 core + 5 tx cycles (20.8 ns) | 18.70 to 19.62 ns | unit bench `atoll_tx_path_tb +test=burst` |
| Setup and hold, every mode and corner | no negative slack | +16.2 ps setup (core_clk, SS), +8.5 ps hold (FF) | sign-off, head-e9cf18f |
| Setup at placement, SS, ideal clocks | no worse than -44 ps | -49.7 ps at one endpoint, -42.5 ps at the next | head-e9cf18f |
| Static IR drop per rail | at most 2% | 1.54% VDD, 1.56% VSS | sign-off, head-e9cf18f |
| Power, sustained workload | none | 78.7 mW (SRAMs 32.6 mW, clock 12.8 mW, leakage 1.1 mW) at 0.7 V, TT | sign-off, head-e9cf18f |
| Clock slew at register pins, TT | at most 60 ps | 77.6 ps on 133 pins (fail); 53.3 ps after commit 501e2db | sign-off, head-e9cf18f; head-501e2db |
| Insertion delay | at most 350 ps | core_clk 266.0 ps at SS, every clock within | own clock-tree report, head-e9cf18f |
| Skew in each domain, core with cfg | at most 80 ps | 45.5 ps worst, 45.5 ps core with cfg, at SS | same |
| Gray buses, skew and delay | 400 ps and 800 ps | 15.3 ps and 122.0 ps worst, extracted parasitics | own Gray-bus report, head-e9cf18f |
| SLVT share | at most 35% | 11.0% | own check, head-e9cf18f |
| Utilization on the final layout | 54% | 54.0% | own check, head-e9cf18f |
| Router DRC, KLayout DRC, LVS | none | pass | sign-off, head-e9cf18f |
| Clock-domain crossings | every crossing listed | 10 of 10 | sign-off, head-e9cf18f |
| Scan chains | shift through every chain | 8 chains, 24,897 flops, pass | own scan shift simulation, head-e9cf18f |
| Coverage | 90% of lines and branches | 94.7% and 91.8% | landing checks on 341d433 |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 20 of 20 | landing checks on 341d433 |
| Size | about 50,000 cells | 120,571 after synthesis, 135,326 after routing | head-e9cf18f |

## Status

Closed:
- RTL of every unit at full function, frozen at commit 715d2ba. Later RTL changes need a reason from a report, a review or a failing test.
- Unit benches (18 cases) and the top-level testbench with its reference model (10 runs), all passing, with coverage above 90%.
- The flow from synthesis to a merged GDS and the hand-off views (`make views`: abstract, SS and FF timing models, netlist, parasitics, GDS, constraints).
- A whole sign-off run in `func` and `shift` on the routed full-size design (`head-e9cf18f`), and the project's own checks on it.

Open, each with its row in `signoff/pending`:
- Clock slew: 133 register clock pins over 60 ps at TT in `head-e9cf18f`. Commit 501e2db fixes it (53.3 ps worst); sign-off's clocks check passes on `head-501e2db` (40 of 40), as do its slack, corners, electrical, parasitics, placement, structure, grid, macros, routing, DRC and LVS checks; the rest of a whole sign-off has not yet run on it.
- Mutants: 24 of 30 caught. Of the six survivors, three are masked by the reset and handshake order, two sit in logic that only an engine frame of another length than Pdelay's 68 bytes reaches, and one changes a bit that the sign test does not read. Sign-off's proof left them undecided.
- `record`: `runs/signoff.csv` has no row yet, because the whole runs were made without `--record`; the next one is made with `make signoff SIGNOFF_RECORD=1`.
- Size: 2.4 times the planned 50,000 cells, with the elastic buffers at the accepted minimum of 6 entries. The locked planned size is 100,000 cells, so sign-off's size bar is looser than the requirements' estimate (own row `size_lock`). Counts per unit are in the specification.
- Setup at placement, before the clock trees, is 5.7 ps short of the -44 ps aim at one endpoint; the final layout meets timing everywhere.

## Building and testing

The test command is

    make ci

which runs, side by side, sign-off's function checks (`signoff run signoff/atoll_tc.toml --only lock,design,bench,coverage,mutants`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan check, the Gray-bus report, equivalence of the placed netlist against the RTL, and sign-off's early checks on the placed DEF), and the unit benches with the four-state reset check. It took 10 minutes on this machine (commit fe3ff86, from a clean clone with an empty HOME), the mutants running beside the flow. `.ci/run` calls it.

Other targets: `make place` (through detailed placement), `make gds` (clock trees, routing, ECO, extraction and the GDS), `make signoff` (everything from the sources to the GDS, then the whole sign-off run, which took 2 to 3 hours here, and the project's own checks), `make views` (the hand-off views), `make own-checks`, `make unit`, `make check-reset-x`. Every stage keeps its database under `build/atoll_tc/` and reruns only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools that the README in `tools/` names with their versions and steps (everything that names them lives in `tools/`), OpenROAD, Verilator, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).
