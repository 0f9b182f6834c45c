# Atoll-TC

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox in a 25G substation switch: two ring ports (A and B) and an interlink (I), each 25GBASE-R, with a 64-bit valid/ready fabric stream and an 80-bit timestamp sideband per port and direction, and 32-bit AXI4-Lite configuration. It timestamps every frame at the PCS interface, adds residence time (and the ingress link delay for a peer-to-peer Sync) to the correction field of cut-through event messages, regenerates the FCS, runs one-step peer delay on every port, and pairs the two copies of each Sync from the two ring directions. It is one flat block, `atoll_tc`, in ASAP7 at a 1.125 GHz core clock with six clock domains and seven SRAM macros, to be signed off in modes `func` and `shift` at SS and FF. The block is flat, so sign-off's timing is its flat timing.

![Routed layout of run head-a680b7e: signal wires on M5, M6 and M7 and the SRAM outlines](runs/head-a680b7e.png)

The specification, the interface document, the design review and the integration notes are in `doc/`. Run records and their table are in `runs/`.

## Targets and results

The RTL is frozen at commit 715d2ba, and the die at 263.25 x 175.5 um (derived in the specification, section Size). The layout, sign-off and bench figures below come from run `head-a680b7e`, and the latency rows from the bench runs they name: a clean clone of commit a680b7e built with `make gds THREADS=8` and judged with `make signoff SIGNOFF_RECORD=1 THREADS=5`, one whole sign-off run in both modes at SS, TT and FF followed by the project's own checks (`runs/head-a680b7e.rst`, and the recorded row in `runs/signoff.csv`). The commits after a680b7e change only documents, records and report scripts. The landing checks on commit a680b7e gave the same bench, coverage and mutant figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| Line rate, lowest port direction | at least 99.5% | 99.994% | bench `+test=workload`, head-a680b7e |
| Largest timestamp error | at most 2.0 ns | 0.937 ns (port I ingress) | same |
| Largest mean error per port | at most 0.5 ns | 0.024 ns (port I ingress) | same |
| Receive latency | 3 rx + 6 core cycles (13.01 ns) | 10.45 ns worst | bench `+test=backpressure` |
| Transmit latency, acceptance to /S/ | 9 core + 5 tx cycles (20.8 ns) | 18.70 to 19.62 ns | unit bench `atoll_tx_path_tb +test=burst` |
| Setup and hold, every mode and corner | no negative slack | +32.9 ps setup (func, SS), +8.9 ps hold (FF) | sign-off, head-a680b7e |
| Setup at placement, SS, ideal clocks | no worse than -44 ps | +10.7 ps after sizing 43 cells on failing paths; -51.5 ps before that repair | flow report, head-a680b7e |
| Static IR drop per rail | at most 2% | 1.54% VDD, 1.56% VSS | sign-off, head-a680b7e |
| Power, sustained workload | none | 80.1 mW (SRAMs 32.6 mW, clock 14.2 mW, leakage 1.1 mW) at 0.7 V, TT | sign-off, head-a680b7e |
| Clock slew at register pins, TT | at most 60 ps | 50.5 ps, no pin over | sign-off, head-a680b7e |
| Insertion delay | at most 350 ps | core_clk 245.8 ps at SS, every clock within | own clock-tree report, head-a680b7e |
| Skew in each domain, core with cfg | at most 80 ps | 32.9 ps worst, 32.9 ps core with cfg, at SS | same |
| Gray buses, skew and delay | 400 ps and 800 ps | 11.3 ps and 118.2 ps worst, extracted parasitics | own Gray-bus report, head-a680b7e |
| SLVT share | at most 35% | 9.6% | own check, head-a680b7e |
| Utilization on the final layout | 54% | 53.9% | own check, head-a680b7e |
| Router DRC, KLayout DRC, LVS | none | pass | sign-off, head-a680b7e |
| Clock-domain crossings | every crossing listed | 10 of 10 | sign-off, head-a680b7e |
| Scan chains | shift through every chain | 8 chains, 24,897 flops, pass | own scan shift simulation, head-a680b7e |
| Coverage | 90% of lines and branches | 94.7% and 91.8% | sign-off, head-a680b7e |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 20 of 20 | sign-off, head-a680b7e |
| Size | estimate about 50,000 cells; corrected plan 120,564 (specification, Size) | 120,564 after synthesis, 134,121 placed after routing | head-a680b7e |
| Layout offsets of the timestamps | measured for the compensation table | +88 to +101 ps at SS, +43 to +47 ps at FF | `make layout-offsets`, layout of head-a680b7e |

## Status

Closed:
- RTL of every unit at full function, frozen at commit 715d2ba. Later RTL changes need a reason from a report, a review or a failing test.
- Unit benches (18 cases) and the top-level testbench with its reference model (10 runs), all passing, with coverage above 90%.
- The flow from synthesis to a merged GDS and the hand-off views (`make views`: abstract, SS and FF timing models, each written in a session of its own, netlist, parasitics, GDS, constraints).
- Timing at placement: the flow sizes cells on failing paths after detailed placement, which took the worst endpoint from -51.5 ps to +10.7 ps at SS.
- A whole sign-off run from a clean checkout, recorded (`head-a680b7e`): every check passes but `mutants`. Clock slew, which failed in run `head-e9cf18f`, passes at 50.5 ps.
- The layout offsets of the timestamp paths per port and corner, for the compensation table (integration notes, Compensation).
- Size: the requirements' estimate of 50,000 cells is corrected to the 120,564 cells of the frozen synthesis, with the elastic buffers at the accepted minimum of 6 entries. The specification's Size section gives the count per unit and what the three largest units hold. The locked 100,000 cells is a ceiling for sign-off's size check, which passes.

Open, each with its row in `signoff/pending`:
- Mutants: 24 of 30 caught, against 26. Two survivors are equivalent but sign-off's proof left them undecided: the mutated adder of the engine FCS placement serves a test that no last-word size meets before or after the change, and bit 14 of the late check's difference is not read by its sign test. The append word of an engine frame is never written, because every engine frame is 68 bytes with a 4-byte last word. Three are masked by the order of reset and handshake. No further test is known that can catch any of the six.

## Building and testing

The test command is

    make ci

which runs, side by side, sign-off's function checks (`signoff run signoff/atoll_tc.toml --only lock,design,bench,coverage,mutants`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan check, the Gray-bus report, equivalence of the placed netlist against the RTL, and sign-off's early checks on the placed DEF), and the unit benches with the four-state reset check. It took 7 min 54 s on this machine (commit b2edd1f, from a clean clone with an empty HOME), and 11 minutes on commit a680b7e beside a sign-off run, the mutants running beside the flow. `.ci/run` calls it.

Other targets: `make place` (through detailed placement), `make gds` (clock trees, routing, ECO, extraction and the GDS), `make signoff` (everything from the sources to the GDS, then the whole sign-off run, which took 1 h 45 min to 3 hours here, and the project's own checks; `SIGNOFF_RECORD=1` records its figures), `make layout-offsets` (the timestamp paths' offsets on the final layout), `make views` (the hand-off views), `make own-checks`, `make unit`, `make check-reset-x`. Every stage keeps its database under `build/atoll_tc/` and reruns only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools that the README in `tools/` names with their versions and steps (everything that names them lives in `tools/`), OpenROAD, Verilator, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).
