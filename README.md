# Atoll-TC

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox in a 25G substation switch: two ring ports (A and B) and an interlink (I), each 25GBASE-R, with a 64-bit valid/ready fabric stream and an 80-bit timestamp sideband per port and direction, and 32-bit AXI4-Lite configuration. It timestamps every frame at the PCS interface, adds residence time (and the ingress link delay for a peer-to-peer Sync) to the correction field of cut-through event messages, regenerates the FCS, runs one-step peer delay on every port, and pairs the two copies of each Sync from the two ring directions. It is one flat block, `atoll_tc`, in ASAP7 at a 1.125 GHz core clock with six clock domains and seven SRAM macros, judged in modes `func` and `shift` at SS and FF. The block is flat, so sign-off's timing is its flat timing.

![Floorplan of the final layout of run head-145bb84](runs/head-145bb84.png)

*Final layout of the release run head-145bb84 (`make final-picture`): 263.25 x 175.5 um, 134,121 cells, the seven SRAMs, the M7 straps and the pins on the north, south and west edges. Registers are coloured by their unit in the RTL hierarchy and every other cell by the unit of the cells it shares nets with, so about four fifths of the colouring is inferred from connections. The port slices are less strict than the floorplan intends: port A's logic lies in two groups, north-west and south-west of the pending tables, and the peer delay engine spreads over the middle band.*

The specification, the interface document, the design review and the integration notes are in `doc/`. Run records and their table are in `runs/`, and the hand-off views kept in the repository are in `views/`.

## Release 1.0

Release 1.0 is commit 145bb84. One `make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5` from a clean checkout of that commit beside the locked limits (run `head-145bb84`, `runs/head-145bb84.rst`, its row in `runs/signoff.csv`) built the flow from the sources to the GDS and the hand-off views, ran the whole sign-off in both modes at SS, TT and FF, and then the own checks. It ended SIGNOFF OPEN: 28 checks pass, the lock and the rebuilt views among them, `mutants` is open, and all 8 own checks pass.

**The block is not signed off.** Sign-off's mutant check caught 24 of the 30 drawn mutants against a bar of 26. The six survivors are argued equivalent or unreachable from the ports, three attempts were made on each of the four that the interface might reach, and none changed any output (`signoff/pending`, `runs/mutant_tests.rst`). The handed-off views, the compensation table and every figure below come from that run. The commits after 145bb84 change only this README, the records and the documents.

## Targets and results

The RTL is frozen at commit 715d2ba, and the die at 263.25 x 175.5 um (specification, Size). Every figure comes from run head-145bb84 unless the row says otherwise. Its final layout is byte for byte that of run head-a680b7e.

| Target | Limit | Result | Source |
|---|---|---|---|
| Line rate, lowest port direction | at least 99.5% | 99.994% | bench `+test=workload` |
| Largest timestamp error | at most 2.0 ns | 0.946 ns (port A ingress) | same |
| Largest mean error per port | at most 0.5 ns | 0.042 ns (port A ingress) | same |
| Receive latency | 3 rx + 6 core cycles (13.01 ns) | 10.45 ns worst | bench `+test=backpressure` |
| Transmit latency, acceptance to /S/ | 9 core + 5 tx cycles (20.8 ns) | 18.16 to 19.60 ns | bench `+test=burst_ppm` |
| Setup and hold, every mode and corner | no negative slack | +32.9 ps setup (func, SS), +8.9 ps hold (FF) | sign-off |
| Setup at placement, SS, ideal clocks | no worse than -44 ps | +10.7 ps after sizing 43 cells on failing paths; -51.5 ps before that repair | flow report, head-a680b7e |
| Static IR drop per rail | at most 2% | 1.54% VDD, 1.56% VSS | sign-off |
| Power, sustained workload | none | 80.1 mW (SRAMs 32.6 mW, clock 14.2 mW, leakage 1.1 mW) at 0.7 V, TT | sign-off |
| Clock slew at register pins, TT | at most 60 ps | 50.5 ps, no pin over | sign-off |
| Insertion delay | at most 350 ps | core_clk 245.8 ps at SS, every clock within | own clock-tree check |
| Skew in each domain, core with cfg | at most 80 ps | 32.9 ps worst, 32.9 ps (SS) and 39.5 ps (FF) core with cfg | same |
| Gray buses, skew and delay | 400 ps and 800 ps | 11.3 ps and 118.2 ps worst, extracted parasitics | own Gray-bus check |
| SLVT share | at most 35% | 9.6% | own check |
| Utilization on the final layout | 54% | 53.9% | own check |
| Die area | at most 46,200.4 um2 (lock) | 46,200.375 um2 | sign-off goal |
| Router DRC, KLayout DRC, LVS | none | pass | sign-off |
| Clock-domain crossings | every crossing listed | 10 of 10 | sign-off |
| Scan chains | shift through every chain | 8 chains, 24,897 flops, pass | own scan shift simulation |
| Coverage | 90% of lines and branches | 94.9% and 92.3% | sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 20 of 20 | sign-off |
| Hand-off views | committed views equal the rebuilt ones | LEF, four models and the compensation table equal | sign-off `rebuilt` |
| Size | estimate about 50,000 cells; corrected plan 120,564 (specification, Size) | 120,564 after synthesis, 134,121 placed after routing | sign-off |
| Layout offsets of the timestamps | measured for the compensation table | +88 to +101 ps at SS, +43 to +47 ps at FF | `make layout-offsets` |

### Timestamp error per port

The own timestamp check of run head-145bb84 reads the workload run of the bench (400 ingress frames per port, random clock phases, ±100 ppm) against 2 ns for every timestamp and 0.5 ns for the mean.

| Port | Direction | Frames | Largest error (ns) | Mean (ns) |
|---|---|---|---|---|
| A | ingress | 400 | 0.946 | -0.042 |
| A | egress | 197 | 0.003 | +0.000 |
| B | ingress | 400 | 0.917 | +0.034 |
| B | egress | 191 | 0.003 | +0.000 |
| I | ingress | 400 | 0.918 | +0.039 |
| I | egress | 211 | 0.003 | +0.000 |

The ingress errors are those of rounding the ingress time to the nanosecond. The compensation table that software programs is in `views/atoll_tc_compensation.csv` and in the integration notes (Compensation).

### Gray buses

The own Gray-bus check of run head-145bb84 times every bus that crosses clocks in Gray code on the extracted parasitics at SS, against 800 ps of delay and 400 ps of skew.

| Bus | Bits | Largest delay (ps) | Skew (ps) |
|---|---|---|---|
| `g_port[0].u_rx_buffer.wr_gray` | 4 | 106.7 | 2.4 |
| `g_port[0].u_tx_buffer.wr_gray` | 4 | 100.4 | 2.1 |
| `g_port[1].u_rx_buffer.wr_gray` | 4 | 104.8 | 5.3 |
| `g_port[1].u_tx_buffer.wr_gray` | 4 | 103.4 | 4.7 |
| `g_port[2].u_rx_buffer.wr_gray` | 4 | 109.5 | 8.6 |
| `g_port[2].u_tx_buffer.wr_gray` | 4 | 105.4 | 6.6 |
| `g_port[0].u_rx_buffer.rd_gray` | 4 | 91.4 | 4.5 |
| `g_port[0].u_tx_buffer.rd_gray` | 4 | 118.2 | 11.3 |
| `g_port[1].u_rx_buffer.rd_gray` | 4 | 94.7 | 4.9 |
| `g_port[1].u_tx_buffer.rd_gray` | 4 | 106.4 | 3.0 |
| `g_port[2].u_rx_buffer.rd_gray` | 4 | 94.8 | 5.2 |
| `g_port[2].u_tx_buffer.rd_gray` | 4 | 116.4 | 10.1 |
| `g_rx_copy[0].u_time_copy.local_gray` | 16 | 94.6 | 7.7 |
| `g_rx_copy[1].u_time_copy.local_gray` | 16 | 95.1 | 7.4 |
| `g_rx_copy[2].u_time_copy.local_gray` | 16 | 94.9 | 7.7 |
| `u_tx_time_copy.local_gray` | 16 | 110.1 | 10.7 |

## Status

Closed:
- RTL of every unit at full function, frozen at commit 715d2ba. Later RTL changes need a reason from a report, a review or a failing test.
- Unit benches (18 cases) and the top-level testbench with its reference model (11 runs, the `release` run among them), all passing, with coverage above 90%.
- The flow from synthesis to a merged GDS, with setup repair after detailed placement that took the worst endpoint from -51.5 ps to +10.7 ps at SS.
- The hand-off views (`make views`): the abstract, timing models of `func` and `shift` at SS and FF, each compared with the block's own port timing, an empty-top trial of the abstract and the functional SS model, and the compensation table. The abstract, the models and the table are kept in `views/`, and sign-off's `rebuilt` check found them equal to the release run's. The GDS, netlist, SPEF and SDCs are built, not kept.
- The compensation table: the calibration run's values plus the layout offsets at SS and FF. A calibration run on the final netlist with the layout's delays (`make netlist-calibration`, on a copy of the same layout) agrees with the egress offsets within 0.8 ps, and with the ingress offsets within the simulation's own spread.
- The integration notes (`doc/integration.rst`): pins, insertion delays, resets, obligations of the fabric and the AXI master, budgets, latency, power and the IR-drop split, compensation, scan and the views.
- Size: the requirements' estimate of 50,000 cells is corrected to the 120,564 cells of the frozen synthesis, with the elastic buffers at the accepted minimum of 6 entries. The specification's Size section gives the count per unit and what the three largest units hold. The locked 100,000 cells is a ceiling for sign-off's size check, which passes.
- The locked limits, with the frozen outline as a goal on die area, are compared by sign-off's `lock` check, which passes.

Open, with its row in `signoff/pending`:
- Mutants: 24 of 30 caught, against 26. Survivors 26 and 31 are equivalent, though sign-off's proof left them undecided. For survivors 3, 6, 13 and 30 the bench gained a `release` run (each reset alone at fixed phases, the reopening edge of every port to the cycle, the first frames after resets in flight) and tagged Pdelay requests, and a probe compared every output in every cycle with and without each mutant. No attempt changed any output, and the reasons are in `runs/mutant_tests.rst`.

Known weaknesses:
- The timing models have no arcs for `scan_en` and `scan_mode`, which both modes hold constant, carry no derates, and were compared with the block at one slew and load only.
- The reopening edges that the interface now gives after each reset were read from runs of the design, and the receive port's edge near a core_clk edge comes from a phase sweep, not a proof.
- The layout offsets assume that the chip balances its trees to the block's mean clock arrival.
- The SRAMs have only a typical timing model, so the worst setup path (+32.9 ps, from pending-copy table A) and the SRAM power are estimates.

## Building and testing

The test command is

    make ci

which runs, side by side, sign-off's function checks (`signoff run signoff/atoll_tc.toml --only lock,design,bench,coverage,mutants`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan check, the Gray-bus report, equivalence of the placed netlist against the RTL, and sign-off's early checks on the placed DEF), and the unit benches with the four-state reset check. It took 11 min 5 s on commit 145bb84 from a clean clone with an empty HOME, beside the release run, and 9 min 44 s on commit 8e7c248 alone. `.ci/run` calls it.

Other targets: `make place` (through detailed placement), `make gds` (clock trees, routing, ECO, extraction and the GDS), `make views` (the hand-off views and their checks), `make views-trial` (the abstract and the functional SS model under an empty top), `make views-commit` (copies the built views to `views/`), `make compensation` (the compensation table), `make layout-offsets` (the timestamp paths' offsets on the final layout), `make netlist-calibration` (the calibration test on the final netlist with the layout's delays), `make final-picture`, `make own-checks`, `make unit`, `make check-reset-x`, and `make signoff` (everything from the sources to the GDS and the views, then the whole sign-off run and the own checks, 107 minutes for the release run with `THREADS=8 SIGNOFF_JOBS=5`; `SIGNOFF_RECORD=1` records its figures and `SIGNOFF_RELEASE=1` applies the release bars). Every stage keeps its database under `build/atoll_tc/` and reruns only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools that the README in `tools/` names with their versions and steps (everything that names them lives in `tools/`), OpenROAD, Verilator, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).
