# Atoll-TC

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox in a 25G substation switch: two ring ports (A and B) and an interlink (I), each 25GBASE-R, with a 64-bit valid/ready fabric stream and an 80-bit timestamp sideband per port and direction, and 32-bit AXI4-Lite configuration. It timestamps every frame at the PCS interface, adds residence time (and the ingress link delay for a peer-to-peer Sync) to the correction field of cut-through event messages, regenerates the FCS, runs one-step peer delay on every port, and pairs the two copies of each Sync from the two ring directions. It is one flat block, `atoll_tc`, in ASAP7 at a 1.125 GHz core clock with six clock domains and seven SRAM macros, judged in modes `func` and `shift` at SS and FF. The block is flat, so sign-off's timing is its flat timing.

![Floorplan of the final layout of run head-433ffa5](runs/head-433ffa5.png)

*Final layout of the release run head-433ffa5 of release 1.2 (`make final-picture`): 263.25 x 175.5 um, 134,116 cells, the seven SRAMs, the M7 straps, the 48 free spare-cell groups (yellow), the four groups that the metal change uses (red) and the pins on the north, south and west edges. Registers are coloured by their unit in the RTL hierarchy and every other cell by the unit of the cells it shares nets with, so about four fifths of the colouring is inferred from connections. The port slices are less strict than the floorplan intends: port A's logic lies in two groups, north-west and south-west of the pending tables, and the peer delay engine spreads over the middle band.*

The specification, the interface document, the design review and the integration notes are in `doc/`. Run records and their table are in `runs/`, and the hand-off views kept in the repository are in `views/`.

## Sources at HEAD

HEAD holds release 1.2's function in its sources. The patches that release 1.2 kept in `eco/` are folded into `rtl/`, `tb/` and the unit benches, and IRQ_STATUS[4] and IRQ_ENABLE[4] are ordinary register bits with the synchronous core reset of bits 3 to 0 (specification, Metal change of release 1.2). The synthesis of these sources was proved equivalent to release 1.2's patched RTL (`make equiv-fold`, run head-7e3e342: EQUIVALENT, `tools/logs/head-7e3e342.txt`). The same proof against release 1.1's RTL, which lacks bit 4, ended undecided at its budget, so the target failed as it should. Make, CI and `signoff/atoll_tc.toml` build and judge these sources, and the metal-change stage (`make metal-eco`) stays for the next metal-only change, run with its change table given as `ECO_CHANGES`.

The core clock grade is a build setting (specification, Core clock grades). `design.json` builds the 1.125 GHz grade and `design_1g25.json` the 1.25 GHz grade, and each names its own grade package (`rtl/atoll_grade_1125.sv`, `rtl/atoll_grade_1250.sv`) with the reset values of the increment, PDELAY_INTERVAL and SYNC_EXPIRY. `make GRADE=1250 ...` builds the 1.25 GHz grade in `build/atoll_tc_1g25` with the same outline, floorplan and settings, judged by `signoff/atoll_tc_1g25.toml`. Both sign-off configurations include `signoff/atoll_tc.common.toml`, which holds what they share. After the grade package the 1.125 GHz synthesis is byte-identical to that of run head-47eee6f, and it was proved equivalent to release 1.2's patched RTL again (`make equiv-fold` from a clean checkout of c769a7d, run head-c769a7d: EQUIVALENT in 1 min 40 s, `tools/logs/head-c769a7d.txt`).

**No layout of HEAD's sources is signed off.** Each release is rebuilt from its own commit with `make signoff`: release 1.2 from 433ffa5, release 1.1 from 6e72215 and release 1.0 from 145bb84. Each release's figures below come from its own run, and the views in `views/` are release 1.2's. One development run of `make signoff THREADS=8 SIGNOFF_JOBS=4` on a clean checkout of commit 47eee6f (run head-47eee6f, `runs/head-47eee6f.rst`, 198 minutes) built a new layout of these sources and ended SIGNOFF FAIL: 27 checks pass, among them slack (+24.7 ps setup at SS, +7.3 ps hold at FF), `equiv`, `gatesim`, LVS and DRC, `mutants` is open at 23 of 30, and `record` fails because the 19 exceptions reach 21 more endpoints than release 1.1's recorded row. All 10 own checks pass. Its views were not committed, and it wrote no record. HEAD's 1.125 GHz layout is that run's layout, byte for byte (final DEF of a clean checkout of 0614334), because the grade package left the synthesis unchanged.

The testbench is the same for every core clock grade. It takes each figure that depends on the core period from `+period_ns`, checks local time against simulated time, reads the compensation table of its grade, and after every core reset of the block alone expects the reset values of the increment, PDELAY_INTERVAL and SYNC_EXPIRY that follow from the period (`runs/bench-grades.rst`). Fourteen inputs that do not suit the grade each fail their named check alone (`scripts/bench_bad_inputs.sh`, 14 of 14), among them the bench at 0.8 ns on the 1.125 GHz RTL. The register block's unit bench checks each grade's reset values, and each grade's expectation fails on the other grade's RTL.

| Bench | 1.125 GHz, 0.888889 ns | 1.25 GHz, 0.8 ns |
|---|---|---|
| Configuration | `signoff/atoll_tc.toml` | `signoff/atoll_tc_1g25.toml` |
| RTL | `design.json`, grade package 1125 | `design_1g25.json`, grade package 1250 |
| Sign-off's bench | 19 of 19 (runs b22_0889, m10_0889) | 19 of 19 (runs b22_08, m10_08) |
| Line rate, timestamp error, mean error | 99.994%, 0.946 ns, 0.042 ns | 100%, 0.837 ns, 0.022 ns |
| Coverage, lines and branches | 94.97%, 92.39% (run m10_cov) | 95.11%, 92.39% (run g08_func, before the back-pressure count) |
| Mutants | 23 of 30 (landing checks) | 23 of 30 (run m10_mut08), the same seven survivors |
| Gate level, synthesis and final netlists | 22 of 22 in run head-47eee6f | 22 of 22 on the baseline layout (run g08_gatesim) |

At 0.8 ns one more mutant survived at first (run g08_func), a frame start that the receive front takes without room, because the back-pressure test only asked that some frame be dropped. The test now counts every frame sent to port A as delivered or dropped, which catches that mutant at both grades (runs m10_mut08 and m10_mut0889). Before the grade package the time test failed at 0.8 ns, because a block whose core alone was reset restarted with the 1.125 GHz increment and ran 111,111 ppm fast (design review, F3, now closed). One limit does not yet suit 1.25 GHz. The transmit latency bound of 9 core and 5 transmit cycles is 20.00 ns there, below the fixed latency of 20.48 ns, and a bench run with a longer burst than sign-off's exceeded it by 0.125 ns (design review, F6).

### 1.25 GHz trial

![Placed cells of the 1.25 GHz trial, run trial-b979c2b](runs/trial-b979c2b.png)

*Detailed placement of the 1.25 GHz trial (`make trial-1g25`, run trial-b979c2b): release 1.2's outline, pins and floorplan, 130,543 cells, coloured by unit.*

`make trial-1g25` synthesizes and places HEAD's sources with core_clk at 800 ps and cfg_clk at 1,600 ps under `constraints/atoll_tc_func_1g25.sdc`, in `build/trial_1g25`, and stops after detailed placement. No RTL was changed for speed. At SS with placement parasitics it misses setup by 85.7 ps with a total of -28.5 ns over 1,212 endpoints, all captured by core_clk, where the 1.125 GHz placement of the same sources misses by 2.8 ps at 3 endpoints. The failing endpoints fall in three classes, each with its cause and cure in `runs/trial-1g25.rst`.

| Class | Endpoints | Worst | Cure |
|---|---|---|---|
| Core register to register | 582 | -85.7 ps | SLVT for the LVT cells of the carry chains (9.7% to about 11% SLVT, limit 35%), the correction add's upper half split within the three cycles the first word already waits, a copy of the grid's `slot_ref` per rewriter |
| SRAM (Sync tracker's pending tables) | 503 | -81.2 ps | a pipeline stage between the read and the write queue and counters, with the verdict in its cycle; the path is already SLVT |
| Fabric in and out | 127 | -83.1 ps | the rewriter's decisions prepared a cycle ahead for both values of `valid` and `last`, which only select the result; a register at the boundary would add 0.8 ns to a transmit latency of 19.71 ns against 20.00 ns |
| AXI and cfg_clk, core and cfg, receive and transmit | 0 | +308.9, +201.9 and +25.6 ps | none |

### 1.25 GHz baseline layout

![Final layout of the 1.25 GHz grade, run grade-c769a7d](runs/grade-c769a7d.png)

*Final layout of the 1.25 GHz grade (`make gds-1g25`, run grade-c769a7d): the 1.125 GHz outline, floorplan, spare groups, scan chains and grid, 137,675 cells, coloured by unit.*

`make gds-1g25` builds the 1.25 GHz grade of HEAD's sources to GDS in `build/atoll_tc_1g25`, with no change for speed, `make report-1g25` gives the trial's endpoint classes after placement, after the clock trees and after routing with the trees, flavours, utilization and picture, and `make timing-1g25` runs sign-off's timing group on it. Both grades build from a clean checkout: on commit 0614334 with 8 threads, `make gds-1g25` took 11 min 44 s and `make gds` 7 min 55 s, and each final DEF was byte-identical to that of its run (grade-c769a7d, head-47eee6f). The baseline is not closed and not a release (`runs/grade-c769a7d.rst`).

| Setup at SS, hold at FF | Placement | Clock trees | Routed |
|---|---|---|---|
| Worst setup | -101.7 ps | -23.8 ps | -19.0 ps (sign-off: -15.8 ps) |
| TNS, failing endpoints | -45,065.9 ps, 1,308 | -2,052.1 ps, 281 | -246.0 ps, 88 (sign-off: -73.3 ps, 23) |
| Core register, SRAM, fabric endpoints | 482, 589, 237 | 2, 171, 108 | 1, 87, 0 |
| Worst hold | not timed | +9.2 ps | +9.4 ps, no failing endpoint |

Sign-off's timing (`make timing-1g25`, 142 minutes) ended SIGNOFF PARTIAL with 7 checks passing and `slack` open on its one failing item, setup in `func` at SS (listed in `signoff/pending`). Hold is met with +9.3 ps at FF, `shift` meets setup, and `electrical`, `parasitics`, `corners`, `exceptions`, `clocks`, `constrained` and `sdc` pass. The same layout's netlists pass sign-off's gate-level runs at 0.8 ns (22 of 22, run g08_gatesim). The remaining misses all lie behind the read of the Sync tracker's pending table B (design review, F7). core_clk has 267.7 ps of insertion and 33.4 ps of skew at SS (1.125 GHz: 255.0 and 34.3), hold repair added 3,329 buffers (2,494), routing has no overflow, SLVT is 10.9% of the cells (9.3%), and utilization is 54.5% (53.9%).

## Release 1.2

Release 1.2 is commit 433ffa5. It adds an interrupt for a break in the ring as a metal-only change of release 1.1 (specification, Metal change of release 1.2; interface, Change history): IRQ_STATUS[4] is set in each core cycle in which a pending Sync copy expires without its partner, that is, for each event that SYNC_EXPIRED counts, IRQ_ENABLE[4] enables it, and `axi_irq` is the OR of the five enabled bits with its latency unchanged. The base layers of release 1.1 are unchanged. At that commit make rebuilds release 1.1's database from its own RTL and scripts, and its final DEF is byte for byte that of the release 1.1 run. The RTL and bench of release 1.2 are there the patches in `eco/` applied to a copy, and the patched RTL is synthesized only as the reference for equivalence. The stage `make metal-eco` (`flow/metal_eco.tcl`, with its table of cells and nets in `flow/metal_eco_changes.tcl`) rewires spare cells and routes only the nets whose pins change, with every other net held in place.

- Spare cells used: 16 of the 416, in groups 36 to 39, two DFFHQNx1 for the two bits, which have no reset pin and are cleared through their data input during the synchronized core reset, and 3 AO22x1, 2 AOI22x1, 5 INVx2, 3 NAND2x1 and 1 NOR2x1. Left: 50 DFFHQNx1, 49 AO22x1, 50 AOI22x1, 99 INVx2, 49 NAND2x1 and 51 NOR2x1.
- Layers changed: M1 and V1 (via landings on the cell pins), M2, V2 and M3 (short connections in and between the groups), V3 and M4 (the three long connections, and four touched nets whose release 1.1 wire was on M4). Sign-off's frozen check holds the others, V4 to V9, M5 to M9 and Pad. The `[frozen]` section's `layers` names those held layers, because the check holds the layers it names (naming M1 to M4 failed it in the development run so_eco1, `runs/metal-eco.rst`), and its comment lists each changed layer with its reason.
- Frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32.
- New logic: +100.0 ps setup at SS and +41.4 ps hold at FF in `func`, +4,211.2 ps and +41.4 ps in `shift` (the stage's own report, `runs/metal-eco.rst`).
- The first layout of the change missed the 320 ps slew limit on one net (360 ps) in the stopped run head-229f7cb, and a spare inverter of group 37 now drives that wire.
- The two new flip-flops stay off the scan chains, which are unchanged. This costs about 620 of 1.12 million stuck-at faults (integration notes, Scan).
- The abstract and the four models were rebuilt and committed. They have the same pins and arcs as release 1.1's, and up to 3.14 ps of change in some arcs (integration notes, Hand-off views). The compensation table is unchanged. `make netlist-calibration` and the drop map by layer were run on the 1.2 layout (`runs/metal-eco.rst`, `runs/ir-grid.rst`).

One `make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5` from a clean checkout of 433ffa5 beside the locked limits (run `head-433ffa5`, `runs/head-433ffa5.rst`, its rows in `runs/signoff.csv` under `atoll_tc_eco`) rebuilt release 1.1's layout, made the metal change, the GDS and the hand-off views, ran the whole sign-off of `signoff/atoll_tc_eco.toml` in both modes at SS, TT and FF (with `frozen`, and `equiv`, `rtl` and `gatesim` on the ECO netlist), and then the own checks. It ended SIGNOFF OPEN: 29 checks pass, the lock, `frozen`, the rebuilt views and `equiv`, `rtl` and `gatesim` on the ECO netlist among them, `mutants` alone is open at 24 of 30, and all 10 own checks pass. The command took 204 minutes. The views in `views/` and every figure in the targets table come from that run. The commits after 433ffa5 up to b6650bc changed only this README, the documents and the records, and the sources were folded after it.

| Figure | Release 1.1 (head-6e72215) | Release 1.2 (head-433ffa5) |
|---|---|---|
| Verdict | SIGNOFF OPEN, mutants open, 28 checks pass | SIGNOFF OPEN, mutants open, 29 checks pass |
| Setup, worst of both modes (SS) | +19.6 ps (func); shift +90.3 ps | +19.6 ps (func); shift +90.2 ps |
| Hold, worst of both modes (FF) | +9.4 ps | +9.4 ps |
| Static IR drop, VDD / VSS | 0.74% / 0.68% | 0.74% / 0.68% (5.14 / 4.75 mV) |
| Power at TT | 80.0 mW | 80.0 mW |
| Clock slew at TT | 50.0 ps | 50.0 ps |
| Spare cells | 52 groups, 416 cells, none used | 16 used, 400 free |
| Frozen against release 1.1 | not judged | 0 cells added, removed, resized or moved; 32 nets rerouted on M1 to M4 |
| Mutants | 24 of 30, patience 3 | 24 of 30 at patience 30 (4, 25 and 29 proved equivalent); 23 of 30 in run mutants12 |
| Own checks | 10 of 10 | 10 of 10 |

**The block is not signed off.** Sign-off's mutant check stays open (`signoff/pending`, `runs/mutant_tests.rst`). At patience 30 (run mutants12, 17 min 33 s) it caught 23 of 30 against 26. Every survivor's proof ran with the same 20 s CPU limit as at patience 3, so patience does not reach it, and survivors 26 and 31 stayed undecided. Mutant 4, set aside in release 1.1, was not set aside in that run, and was proved equivalent in the release run head-433ffa5 (24 of 30, the six survivors of release 1.1) and in a landing check of commit 25e9b60, though not in that of commit 159fb66 (23 of 30), so its verdict moves from run to run near its proof's limit.

## Release 1.1

Release 1.1 is commit 6e72215, and it stays buildable from that commit. It is an integration respin of release 1.0 with the RTL still frozen at 715d2ba, the same outline and the same function. Release 1.0 left four gaps for a chip integrator, and 1.1 closes them in one new layout (design review, I1 to I4):

- `scan_en` was held constant in both modes, so its path to the 24,897 scan enables and 36 clock-gate test enables was timed in none. The `shift` mode now times it against each chain's clock with the 2.0 ns budget, and the functional paths as capture paths. It is built as a planned four-level tree of 834 buffers (specification, Scan), and the shift models carry its arcs.
- The block's static IR drop took 1.56% of the 2% per rail and left the top 3.1 mV. A drop map put the drop at the link delay histories' supply pins, V4, M6 and M7. They now have their own grid and M7 pair, and the block's drop is 0.74% on VDD and 0.68% on VSS, which leaves the top at least 1.26% (`runs/ir-grid.rst`).
- The layout had no spare cells. It now holds 52 groups for metal-only changes (specification, Floorplan).
- The timing models were compared with the block at one slew and load. They are now compared at 27 points of their slew and load axes in both modes at SS and FF, and they are cut with each input wire's late delay at a slow slew, which the first comparison over the grid showed was needed.

One `make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5` from a clean checkout of that commit beside the locked limits (run `head-6e72215`, `runs/head-6e72215.rst`, its row in `runs/signoff.csv`) built the flow from the sources to the GDS and the hand-off views, ran the whole sign-off in both modes at SS, TT and FF, and then the own checks. It ended SIGNOFF OPEN: 28 checks pass, the lock and the rebuilt views among them, `mutants` alone is open, and all 10 own checks pass. Its views are kept in the history of `views/` at commit 6e72215, and the commits after it up to release 1.2 changed only this README, the documents and the records.

| Figure | Release 1.0 (head-145bb84) | Release 1.1 (head-6e72215) |
|---|---|---|
| Verdict | SIGNOFF OPEN, mutants open, 28 checks pass | SIGNOFF OPEN, mutants open, 28 checks pass |
| Setup, worst of both modes (SS) | +32.9 ps (func) | +19.6 ps (func); shift +90.3 ps |
| Hold, worst of both modes (FF) | +8.9 ps | +9.4 ps |
| `scan_en` in shift | not timed (held constant) | +2,273.6 ps setup (SS), +94.6 ps hold (FF), 24,933 enables through 4 buffer levels |
| Static IR drop, VDD / VSS | 1.54% / 1.56% | 0.74% / 0.68% |
| Top's share of the 2% per rail | 0.44% (3.1 mV) | 1.26% (8.8 mV) or more |
| Power at TT | 80.1 mW | 80.0 mW |
| Clock slew at TT | 50.5 ps | 50.0 ps |
| Spare cells | none | 52 groups, 416 cells, 47.0 um2 |
| Placed cells, utilization | 134,121, 53.9% | 134,116, 54.0% (53.9% without spares) |
| Timing models against the block | 1 point each, worst 6.11 ps pessimistic | 27 points each, worst 3.85 ps pessimistic, 0.47 ps optimistic |
| Crossings listed | 10 of 10 | 12 of 12 |
| Own checks | 8 of 8 | 10 of 10 (scan enable and spare cells added) |

**The block is not signed off.** As in release 1.0, sign-off's mutant check caught 24 of the 30 drawn mutants against a bar of 26, with the same six survivors (`signoff/pending`, `runs/mutant_tests.rst`). Every other check passes.

## Release 1.0

Release 1.0 is commit 145bb84, and it stays buildable from that commit. One `make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5` from a clean checkout of that commit beside the locked limits (run `head-145bb84`, `runs/head-145bb84.rst`; its figures were in `runs/signoff.csv` at commit c76d2eb) built the flow from the sources to the GDS and the hand-off views, ran the whole sign-off in both modes at SS, TT and FF, and then the own checks. It ended SIGNOFF OPEN: 28 checks pass, the lock and the rebuilt views among them, `mutants` is open, and all 8 own checks pass.

**The block is not signed off.** Sign-off's mutant check caught 24 of the 30 drawn mutants against a bar of 26. The six survivors are argued equivalent or unreachable from the ports, three attempts were made on each of the four that the interface might reach, and none changed any output (`signoff/pending`, `runs/mutant_tests.rst`). Release 1.0's hand-off views and compensation table came from that run, and they are kept in the history of `views/` at commit 145bb84.

## Targets and results

These are release 1.2's figures, for its RTL (frozen at commit 715d2ba, with the patches of `eco/` at commit 433ffa5) and its die of 263.25 x 175.5 um (specification, Size). Every figure comes from the release run head-433ffa5 unless the row says otherwise. HEAD's sources hold the same function, and no layout of them is signed off.

| Target | Limit | Result | Source |
|---|---|---|---|
| Line rate, lowest port direction | at least 99.5% | 99.994% | bench `+test=workload` |
| Largest timestamp error | at most 2.0 ns | 0.946 ns (port A ingress) | same |
| Largest mean error per port | at most 0.5 ns | 0.042 ns (port A ingress) | same |
| Receive latency | 3 rx + 6 core cycles (13.01 ns) | 10.45 ns worst | bench `+test=backpressure`, head-145bb84 |
| Transmit latency, acceptance to /S/ | 9 core + 5 tx cycles (20.8 ns) | 18.16 to 19.60 ns | bench `+test=burst_ppm`, head-145bb84 |
| Setup and hold, every mode and corner | no negative slack | +19.6 ps setup (func, SS), +90.2 ps setup (shift, SS), +9.4 ps hold (FF); new logic of release 1.2 +100.0 ps setup (SS), +41.4 ps hold (FF) | sign-off; the metal change stage's report |
| `scan_en` in shift | no negative slack | +2,273.6 ps setup (SS), +94.7 ps hold (FF), 24,933 enables reached | own scan-enable check |
| Static IR drop per rail | at most 2%, the block's share at most 1.0% | 0.74% VDD (5.14 mV), 0.68% VSS (4.75 mV) | sign-off |
| Power, sustained workload | none | 80.0 mW (SRAMs 32.6 mW, clock 14.1 mW, leakage 1.1 mW) at 0.7 V, TT | sign-off |
| Clock slew at register pins, TT | at most 60 ps | 50.0 ps, no pin over | sign-off |
| Insertion delay | at most 350 ps | core_clk 254.2 ps at SS, every clock within | own clock-tree check |
| Skew in each domain, core with cfg | at most 80 ps | 34.0 ps worst, 34.0 ps (SS) and 43.8 ps (FF) core with cfg | same |
| Gray buses, skew and delay | 400 ps and 800 ps | 53.4 ps and 155.5 ps worst, extracted parasitics | own Gray-bus check |
| SLVT share | at most 35% | 10.6% | own check |
| Utilization on the final layout | 54% | 54.0%, 53.9% without the spare cells | own check |
| Spare cells | one group per 30 x 30 um, kept by every repair | 52 groups of 8 cells, all in place; 16 cells used by release 1.2's change, the other 400 with inputs tied and outputs open | own spare-cell check |
| Die area | at most 46,200.4 um2 (lock) | 46,200.375 um2 | sign-off goal |
| Router DRC, KLayout DRC, LVS | none | pass | sign-off |
| Clock-domain crossings | every crossing listed | 12 of 12 | sign-off |
| Scan chains | shift through every chain | 8 chains, 24,897 flops, pass | own scan shift simulation |
| Coverage | 90% of lines and branches | 94.9% and 92.3% | sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 20 of 20 | sign-off |
| Hand-off views | committed views equal the rebuilt ones | LEF, four models and the compensation table equal | sign-off `rebuilt` |
| Timing models against the block | at most 1 ps optimistic, 10 ps pessimistic | 27 points each; worst 3.85 ps pessimistic, 0.47 ps optimistic | `make views` |
| Size | estimate about 50,000 cells; corrected plan 120,564 (specification, Size) | 120,564 after synthesis of the layout's netlist, 134,116 placed after routing; sign-off's count of the patched RTL's reference synthesis 119,940 without buffers and ties (at most 150,000) | sign-off, flow |
| Layout offsets of the timestamps | measured for the compensation table | +93.5 to +102.8 ps at SS, +43.5 to +49.6 ps at FF | `make layout-offsets` |

### Timestamp error per port

The own timestamp check of run head-6e72215 reads the workload run of the bench (400 ingress frames per port, random clock phases, ±100 ppm) against 2 ns for every timestamp and 0.5 ns for the mean.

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

The own Gray-bus check of run head-6e72215 times every bus that crosses clocks in Gray code on the extracted parasitics at SS, against 800 ps of delay and 400 ps of skew.

| Bus | Bits | Largest delay (ps) | Skew (ps) |
|---|---|---|---|
| `g_port[0].u_rx_buffer.wr_gray` | 4 | 106.1 | 6.4 |
| `g_port[0].u_tx_buffer.wr_gray` | 4 | 99.9 | 1.3 |
| `g_port[1].u_rx_buffer.wr_gray` | 4 | 120.9 | 8.9 |
| `g_port[1].u_tx_buffer.wr_gray` | 4 | 103.5 | 4.1 |
| `g_port[2].u_rx_buffer.wr_gray` | 4 | 112.6 | 12.6 |
| `g_port[2].u_tx_buffer.wr_gray` | 4 | 103.0 | 2.5 |
| `g_port[0].u_rx_buffer.rd_gray` | 4 | 100.8 | 10.1 |
| `g_port[0].u_tx_buffer.rd_gray` | 4 | 130.6 | 20.7 |
| `g_port[1].u_rx_buffer.rd_gray` | 4 | 94.4 | 4.9 |
| `g_port[1].u_tx_buffer.rd_gray` | 4 | 155.5 | 53.4 |
| `g_port[2].u_rx_buffer.rd_gray` | 4 | 94.7 | 4.7 |
| `g_port[2].u_tx_buffer.rd_gray` | 4 | 115.0 | 5.7 |
| `g_rx_copy[0].u_time_copy.local_gray` | 16 | 99.5 | 9.9 |
| `g_rx_copy[1].u_time_copy.local_gray` | 16 | 101.8 | 11.8 |
| `g_rx_copy[2].u_time_copy.local_gray` | 16 | 98.4 | 8.6 |
| `u_tx_time_copy.local_gray` | 16 | 113.4 | 14.2 |

## Status

Closed:
- Release 1.2's function folded into the sources, with the synthesis of HEAD's sources proved equivalent to release 1.2's patched RTL (run head-7e3e342), and make, CI and `signoff/atoll_tc.toml` on those sources (design review, F1).
- The testbench for any core clock grade, passing whole at 0.888889 ns, with each new period-dependent check seen to fail on an input that does not suit the grade (design review, F2; `runs/bench-grades.rst`).
- The core clock grade as a build setting: grade packages with each grade's reset values, the bench passing whole at 0.888889 ns on the 1.125 GHz RTL and at 0.8 ns on the 1.25 GHz RTL (runs b22_0889 and b22_08), 14 of 14 bad inputs caught, the unit bench at both grades, and the 1.125 GHz synthesis equivalent to release 1.2's RTL (run head-c769a7d) (design review, F3 to F5).
- The placed trial at 1.25 GHz, measured and recorded with the cause and cure of each class of failing endpoint (`runs/trial-1g25.rst`).
- The 1.25 GHz baseline through clock trees, routing and GDS with sign-off's timing, recorded by the trial's classes (run grade-c769a7d, `runs/grade-c769a7d.rst`). It is not closed.
- RTL of every unit at full function, frozen at commit 715d2ba, with release 1.2's change folded in after 433ffa5. Later RTL changes need a reason from a report, a review or a failing test, and after a tape-out they are patches in `eco/` made in metal.
- Release 1.2's interrupt for expired Sync copies as a metal-only change in 16 spare cells: sign-off's `frozen`, `equiv` and `rtl` on the ECO netlist, the bench's new checks (set, W1C with and without byte strobe 0, masking, read-back, unused bits, reset) and the unit bench's exact same-cycle case, each seen to fail on a faulty copy of the RTL, the design review's rows E1 to E5, and the integration notes' cost in test coverage.
- Unit benches (18 cases) and the top-level testbench with its reference model (11 runs, the `release` run among them), all passing at 1.125 GHz, with coverage above 90%.
- The flow from synthesis to a merged GDS, with setup repair after detailed placement that took the worst endpoint from -51.5 ps to +10.7 ps at SS.
- The hand-off views (`make views`): the abstract, timing models of `func` and `shift` at SS and FF, each compared with the block's own port timing at 27 points of its slew and load axes, an empty-top trial of the abstract and the functional SS model, and the compensation table. The abstract, the models and the table are kept in `views/`, and sign-off's `rebuilt` check found them equal to the release run's. The GDS, netlist, SPEF and SDCs are built, not kept.
- `scan_en` timed in `shift` against every chain's clock, with the functional paths as capture paths, and built as a planned four-level tree that the own check `scan-enable` holds to its reach, fan-out, depth and slack at SS and FF.
- The block's static IR drop at 0.74% (VDD) and 0.68% (VSS), under the 1.0% share that leaves the top at least 1.0%, with a drop map by region, SRAM and layer (`runs/ir-grid.rst`).
- 52 spare-cell groups for metal-only changes, placed at the floorplan, kept by every repair, off the chains, and accepted by equivalence, LVS and the own checks.
- The compensation table: the calibration run's values plus the layout offsets at SS and FF, unchanged from release 1.1 to 1.2. A calibration run on the final netlist with the layout's delays (`make netlist-calibration`) agreed with the egress offsets within 0.8 ps on release 1.0's layout and within 0.7 ps on release 1.2's, and with the ingress offsets within the simulation's own spread. It was not run on release 1.1's layout.
- The integration notes (`doc/integration.rst`): pins, insertion delays, resets, obligations of the fabric and the AXI master, budgets, latency, power and the IR-drop split, compensation, scan with `scan_en`'s arrival window, spare cells and the views.
- Size: the requirements' estimate of 50,000 cells is corrected to the 120,564 cells of the frozen synthesis, with the elastic buffers at the accepted minimum of 6 entries. The specification's Size section gives the count per unit and what the three largest units hold. The locked plan of 100,000 cells puts sign-off's size ceiling at 150,000, and the check passes with 119,940 cells, buffers and ties aside, in run head-433ffa5.
- The locked limits, with the frozen outline as a goal on die area, are compared by sign-off's `lock` check, which passes.

Open, with its row in `signoff/pending`:
- The record of HEAD's sources (`atoll_tc:record:excepted_endpoints`): in run head-47eee6f the exceptions reach 220,041 endpoints against the 220,020 of release 1.1's row in `runs/signoff.csv`. The cause of the 21 was not traced, and a release run records its own figures.
- Mutants of the 1.25 GHz grade (`atoll_tc_1g25:mutants:all`, a `tool:` row): 23 of 30 at 0.8 ns in run m10_mut08, with the seven survivors of the 1.125 GHz grade below.
- Setup of the 1.25 GHz baseline (`atoll_tc_1g25:slack:setup/func/SS`): -15.8 ps on 23 endpoints behind the read of the Sync tracker's pending table B in run grade-c769a7d, for the RTL of the 1.25 GHz release (design review, F7).
- Mutants (`atoll_tc:mutants:all`, a row that starts with `tool:`): on HEAD's sources 23 of 30 were caught against 26 in the landing checks of commits 49e31f9, c2965e2, 9449b61 and ec9c7e8, with the proofs of all seven survivors (3, 4, 6, 13, 26, 30 and 31) undecided. Release 1.2's run head-433ffa5 caught 24 of 30, with mutant 4 proved equivalent, and run mutants12 23 of 30, all at patience 30. Patience does not lengthen the proofs' 20 s CPU limit, so survivors 26 and 31 stay undecided, though they are equivalent. For survivors 3, 6, 13 and 30 the bench gained a `release` run (each reset alone at fixed phases, the reopening edge of every port to the cycle, the first frames after resets in flight) and tagged Pdelay requests, and a probe compared every output in every cycle with and without each mutant. No attempt changed any output, and the reasons are in `runs/mutant_tests.rst`.

Known weaknesses:
- No layout of HEAD's sources is signed off. The 1.25 GHz layout is a baseline that misses setup, and sign-off's timing is the only part of sign-off run on it.
- For a 1.25 GHz release: the transmit latency limit lies below the fixed latency L (design review, F6), and the layout offsets and the netlist calibration do not yet accept its period, so its compensation table has no layout offsets (F8).
- The bench's checks of the Pdelay interval and Sync expiry ticks compare the programmed count with the time it stands for. Its bounds of PDELAY_REQ_TX (8 to 20 against 10 or 11 counted) and LINK_DELAY_COUNT (1 to 4 against 3) are loose enough that they failed only with a count period of 2 ns. The reset values are not read after the bring-up reset of six tests, because the reads would move the calibration run's traffic. The watchdogs count core cycles while most test time is line time, so burst_ppm uses 74.8% of its watchdog at 0.8 ns.
- The timing models carry no derates, have no arcs for `scan_mode`, which both modes hold constant, and were compared with the block at 27 points of their slew and load axes, not between them.
- The reopening edges that the interface gives after each reset were read from runs of the design, not proved. After a receive reset a frame whose /S/ is sampled on edge 7 or later is received and one on edge 5 or earlier is dropped, while one on edge 6 may be either, depending on the phase of the release against core_clk. The release test checks edge 5 and edge 6 at the two phases of its sweep, at which the design receives edge 6, which is more than the interface promises, and it does not check edge 7.
- The layout offsets assume that the chip balances its trees to the block's mean clock arrival.
- The SRAMs have only a typical timing model, so the worst setup path and the SRAM power are estimates.
- The drop map's split by layer comes from reruns of the static solver in OpenROAD, because the router's own solver gave a different drop on the same layout (`runs/ir-grid.rst`). Current density is not judged.
- The spare flip-flops are clocked by `core_clk` only, so a change in another domain must take its flip-flop from that domain's logic or move a clock connection.
- The two flip-flops of release 1.2's change are off the scan chains. The cost in stuck-at faults is counted from the netlist, not from pattern generation, which the project does not run.
- At the top level, an expiry and a W1C clear of bit 4 in the same core cycle is not hit. The unit bench tests that case exactly, with an internal signal of the register block to time it.
- The equivalence tool's own run on the ECO netlist ended undecided at its budget, so sign-off's `equiv` is the only proof of the change (`tools/README.rst`).
- ID is unchanged in release 1.2. Software tells the release by writing IRQ_ENABLE[4] and reading it back.

## Building and testing

The test command is

    make ci

which runs, side by side, sign-off's function checks of HEAD's sources (`signoff run signoff/atoll_tc.toml --only lock,design,bench,coverage,mutants`), sign-off's bench at core_clk 0.8 ns on the 1.25 GHz RTL (`signoff run signoff/atoll_tc_1g25.toml --only bench`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan, scan and scan-enable tree check, the Gray-bus report, equivalence of the placed netlist against the RTL, and sign-off's early checks on the placed DEF), and the unit benches, with the register block's bench at both grades and its two bad inputs, and the four-state reset check. It took 19 min 59 s on commit ec9c7e8, whose code and checks are those of the landing commit, from a clean clone with an empty HOME and nothing else running (4 of 4 groups passing, mutants at 23 of 30 open as listed), and 18 min 13 s on commit 9449b61 before the back-pressure count. The longest part is sign-off's early timing of the placed DEF on one thread. `.ci/run` calls it.

Other targets: `make place` (through detailed placement), `make final` (the final layout of HEAD's sources), `make gds`, `make views` (the hand-off views and their checks), `make views-trial` (the abstract and the functional SS model under an empty top), `make views-commit` (copies the built views to `views/`), `make compensation` (the compensation table), `make layout-offsets`, `make netlist-calibration` (the calibration test on the final netlist with the layout's delays), `make final-picture`, `make own-checks`, `make scan-enable-report`, `make spare-check`, `make unit`, `make check-reset-x`, `make equiv-fold` (release 1.2's patched RTL against the synthesis of HEAD's sources), `make trial-1g25` (the 1.25 GHz trial through detailed placement, with its report and picture), `make gds-1g25`, `make report-1g25` and `make timing-1g25` (the 1.25 GHz grade to GDS in `build/atoll_tc_1g25`, its endpoint classes, trees, flavours, utilization and picture, and sign-off's timing group on it; any target takes `GRADE=1250` for that grade), `make metal-eco ECO_CHANGES=FILE` (a metal-only change on the final layout, written to `build/atoll_tc/metal_eco/`, which needs a sign-off configuration of its own with a `[frozen]` table, as release 1.2's `signoff/atoll_tc_eco.toml` at 433ffa5), `scripts/bench_bad_inputs.sh` (the bench on inputs that do not suit the grade), and `make signoff` (everything from the sources to the GDS and the views, then the whole sign-off run and the own checks, 204 minutes for the release run of 1.2 on a machine that ran a landing check beside it, 164 minutes for that of 1.1 and 107 minutes for that of 1.0 with `THREADS=8 SIGNOFF_JOBS=5`; `SIGNOFF_RECORD=1` records its figures and `SIGNOFF_RELEASE=1` applies the release bars). A release is rebuilt by the same command on a checkout of its own commit. Every stage keeps its database under `build/atoll_tc/` (`build/atoll_tc_1g25/` for the 1.25 GHz grade) and reruns only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools that the README in `tools/` names with their versions and steps (everything that names them lives in `tools/`), OpenROAD, Verilator, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).
