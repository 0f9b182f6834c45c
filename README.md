# Atoll-TC

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox in a 25G substation switch: two ring ports (A and B) and an interlink (I), each 25GBASE-R, with a 64-bit valid/ready fabric stream and an 80-bit timestamp sideband per port and direction, and 32-bit AXI4-Lite configuration. It timestamps every frame at the PCS interface, adds residence time (and the ingress link delay for a peer-to-peer Sync) to the correction field of cut-through event messages, regenerates the FCS, runs one-step peer delay on every port, and pairs the two copies of each Sync from the two ring directions. It is one flat block, `atoll_tc`, in ASAP7 at a 1.125 GHz core clock with six clock domains and seven SRAM macros, judged in modes `func` and `shift` at SS and FF. The block is flat, so sign-off's timing is its flat timing.

![Final layout of HEAD's sources, run head-13fd371](runs/head-13fd371.png)

*Final layout of HEAD's sources (`make final-picture` on the layout of commit 2833e16's sources, the same DEF as run head-13fd371): 263.25 x 175.5 um, 136,395 cells, the seven SRAMs, the M7 straps, the 52 spare-cell groups and the pins on the north, south and west edges. Registers are coloured by their unit in the RTL hierarchy and every other cell by the unit of the cells it shares nets with, so about four fifths of the colouring is inferred from connections.*

The specification, the interface document, the design review and the integration notes are in `doc/`. Run records and their table are in `runs/`, and the hand-off views kept in the repository are in `views/`. The tools that the build names are listed in `tools/README.rst`, and the project's sign-off is the machine's `signoff` command, of which only SIGNOFF PASS signs a layout off.

## Release 1.4

Release 1.4 mends two defects of release 1.3's transmit path in one RTL change (commit 2833e16; design review, F20 and F21; `runs/function-mends.rst`, Release 1.4):

- A good frame accepted for the slot that continues the burst of a frame that was then aborted started up to 8 slots late, 28.35 ns after its acceptance against the 20.80 ns of 9 core plus 5 transmit cycles. An abort now takes the place of one word with /E/ in each of that word's bytes and /T/ after them, so it never ends later than its frame would have, and the frame behind keeps its slot. Frames are no longer moved.
- A port whose port_enable was cleared after a frame and before the acceptance time of the slot that would continue its burst opened its input with nothing offered and waited there: its peer delay engine stopped, and the next fabric frame was dropped, also after port_enable had been set again. A scheduled start now opens the input only while port_enable is 1.

The bench's transmit latency check bounds every frame by 9 core plus 5 transmit cycles again, with no allowance behind an abort (commit 6687fde). Two new tests, `abort_latency` and `enable_slot`, fail on the RTL of release 1.3 (commit 9ab536e) and pass on the mended RTL at both core clock grades (run mends-6687fde), and sign-off runs them inside `+test=cases`. The interface's change history gives what integrators see.

**Release 1.4 is not signed off: its whole sign-off ends SIGNOFF OPEN with mutants open.** One `make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5` from a clean checkout of commit 13fd371 beside the locked limits (run head-13fd371, `runs/head-13fd371.rst`) built the flow from the sources to the GDS (final DEF sha256 38778c94..., that of the development build from which the committed views were made), found the committed views equal, ran the whole sign-off in both modes at SS, TT and FF in about 196 minutes beside other runs, and then the own checks. 28 checks pass, among them lock, rebuilt, equiv, rtl, gatesim, crossings, bench (with `abort_latency` and `enable_slot` in `+test=cases`), slack (setup +32.0 ps in func and +94.8 ps in shift at SS, hold +7.8 ps at FF), electrical, clocks, IR drop (0.73% VDD, 0.68% VSS), power (81.1 mW at TT), DRC, LVS and routing. `mutants` is open at 24 of 30 against 26, with the survivors of release 1.3's draw and control at 19 of 20, under its `tool:` row in `signoff/pending`. All 10 own checks pass, with utilization at 54.7%. The run recorded its figures in `runs/signoff.csv`. Commits after 13fd371 change only documents, records and the pending list.

### Core clock grades and the bench

The metal-change stage of release 1.2 (`make metal-eco`, `flow/metal_eco*.tcl` and its change table `flow/metal_eco_changes.tcl`) is not used by the layouts of releases 1.3 and 1.4 and runs in no build or check. It runs as in release 1.2 at commit 433ffa5, with `signoff/atoll_tc_eco.toml` of that commit. The probe patch `tests/cases/probe_pause_follow.patch` (run probe-pause, design review F19) applies to the bench and RTL of commit 5f446c6 and runs there, since the rewriter no longer moves frames.

The core clock grade is a build setting (specification, Core clock grades). `design.json` builds the 1.125 GHz grade and `design_1g25.json` the 1.25 GHz grade, and each names its own grade package (`rtl/atoll_grade_1125.sv`, `rtl/atoll_grade_1250.sv`) with the reset values of the increment, PDELAY_INTERVAL and SYNC_EXPIRY. `make GRADE=1250 ...` builds the 1.25 GHz grade in `build/atoll_tc_1g25` with the same outline, floorplan and settings, judged by `signoff/atoll_tc_1g25.toml`. Both sign-off configurations include `signoff/atoll_tc.common.toml`, which holds what they share.

The testbench is the same for every core clock grade. It takes each figure that depends on the core period from `+period_ns`, checks local time against simulated time, reads the compensation table of its grade, and after every core reset of the block alone expects the reset values of the increment, PDELAY_INTERVAL and SYNC_EXPIRY that follow from the period (`runs/bench-grades.rst`). Fourteen inputs that do not suit the grade each fail their named check alone (`scripts/bench_bad_inputs.sh`, 14 of 14).

| Bench | 1.125 GHz, 0.888889 ns | 1.25 GHz, 0.8 ns |
|---|---|---|
| Configuration | `signoff/atoll_tc.toml` | `signoff/atoll_tc_1g25.toml` |
| RTL | `design.json`, grade package 1125 | `design_1g25.json`, grade package 1250 |
| Sign-off's bench, 12 runs | 20 of 20 (run head-13fd371, and the landing check of ece6b75) | 20 of 20 (landing check of ece6b75) |
| Line rate, timestamp error, mean error | 99.994%, 0.946 ns, 0.042 ns | 100%, 0.837 ns, 0.022 ns |
| Coverage, lines and branches | 95.81%, 93.85% (run head-13fd371) | not run |
| The nine tests of release 1.3, each alone | fail before the mend, pass after (run mends-b67bb07) | the same |
| The two tests of release 1.4, `abort_latency` and `enable_slot` | fail on the RTL of 9ab536e, pass on 2833e16 (run mends-6687fde) | the same |
| Transmit latency, acceptance to the launch of /S/, every frame | at most 19.597 ns against 20.800 ns in sign-off's twelve runs; 19.966 ns in a burst of 145 us a phase (run f6-6687fde) | at most 19.827 ns against 20.000 ns in sign-off's twelve runs; **missed** in a burst of 145 us a phase: 7 frames over, worst 20.105 ns (run f6-6687fde, design review F6) |
| Mutants | 24 of 30 (run head-13fd371 and landing check of ece6b75), control 19 of 20, open | 24 of 30 on release 1.4's RTL (run m1g25-13fd371), control 19 of 20, open |

### 1.25 GHz grade

![Final layout of the 1.25 GHz grade, run grade-c769a7d](runs/grade-c769a7d.png)

*Final layout of the 1.25 GHz grade of the sources before the mends (`make gds-1g25`, run grade-c769a7d), 137,675 cells, coloured by unit.*

`make trial-1g25` places the sources with core_clk at 800 ps in `build/trial_1g25` and stops after detailed placement (`runs/trial-1g25.rst`). `make gds-1g25` builds the 1.25 GHz grade to GDS in `build/atoll_tc_1g25`, `make report-1g25` reports the endpoint classes after placement, after the clock trees and after routing, and `make timing-1g25` runs sign-off's timing group on it. The baseline of run grade-c769a7d, built from the sources before the mends with no change for speed, misses setup in `func` at SS by 15.8 ps on 23 endpoints, all behind the read of the Sync tracker's pending table B (design review, F7), with hold met at +9.3 ps and `shift` met (`runs/grade-c769a7d.rst`). The sources of releases 1.3 and 1.4 were not laid out at 1.25 GHz. Sign-off's twelve bench runs pass at 0.8 ns on release 1.4's RTL. The transmit latency limit of 9 core plus 5 transmit cycles, 20.000 ns at this grade, lies below the fixed latency of 20.48 ns, and a burst longer than sign-off's misses it by up to 0.105 ns (F6, run f6-6687fde). The layout offsets and the netlist calibration accept only the 1.125 GHz period (F8).

## Release 1.3

Release 1.3 is commit 9ab536e, whose layout is that of commit 8ef5cd3 and whose views are those of commit 443c68a. It mends nine defects of release 1.2's function in one RTL change (commit b4aaa11; design review, F10 to F18; `runs/function-mends.rst`): a good frame behind an aborted one was lost or aborted, event frames up to about 250 ns after a time load or adjustment carried egress times in the old time base, a port's peer delay engine stopped for good after its frames were dropped while port_enable was 0, a write of EGRESS_COMP could give a frame a mix of the old and new value, a transmit reset during a frame's acceptance kept the ports closed for up to 50 us, residences above about 0.46 s lost a second, a UDP frame cut inside its PTP header left with a bad FCS, a lane-0 start followed by /E/ was lost without a count, and statistics offsets of 2^47 s or more took the wrong sign. The interface's change history gives what integrators see. Each defect has a test in the bench that fails on the RTL before the mend (commit 89d5408) and passes after it at both core clock grades, and sign-off runs the nine as one bench run, `+test=cases`, since it takes twelve runs at most. After a time load or adjustment frame starts pause for at most 200 slots (256 ns) until the transmit grid's slot times are in the new time base. Release 1.3 moved a good frame behind an abort to a new burst, which started it past the transmit latency limit, and release 1.4 mends that (F20).

**Release 1.3 is not signed off: its whole sign-off ends SIGNOFF OPEN with mutants open.** One `make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5` from a clean checkout beside the locked limits (run head-5dd67d6, `runs/head-5dd67d6.rst`; the flow was built from commit 0821076 and sign-off ran on commit 5dd67d6, which changes no source, constraint or flow file) rebuilt its layout byte for byte (final DEF sha256 f4916e86...), found the committed views equal, ran the whole sign-off in both modes at SS, TT and FF in 146 minutes and then the own checks. 28 checks pass, among them lock, rebuilt, equiv, rtl, gatesim, crossings, slack (setup +24.5 ps in func and +76.5 ps in shift at SS, hold +9.3 ps at FF), electrical, clocks, IR drop (0.73% VDD, 0.68% VSS), power (81.3 mW at TT), DRC, LVS and routing. `mutants` is open at 24 of 30 against 26, with control at 19 of 20, under its `tool:` row in `signoff/pending`, and all 10 own checks pass, utilization at 55.0%, the edge of its limit. The run recorded its figures in `runs/signoff.csv`, where they stand at commit 43d2678 and release 1.4's have taken their place. The layout differs from the first layout of release 1.3 (run head-5dffd06, `runs/head-5dffd06.rst`, stopped by the machine with crossings failing on a scan chain that ended on a synchronizer's first stage) by the scan stitch fix of commit 8ef5cd3, which makes it new from the first global placement on.

## Release 1.2

Release 1.2 is commit 433ffa5. It adds an interrupt for a break in the ring as a metal-only change of release 1.1 (specification, Metal change of release 1.2; interface, Change history): IRQ_STATUS[4] is set in each core cycle in which a pending Sync copy expires without its partner, that is, for each event that SYNC_EXPIRED counts, IRQ_ENABLE[4] enables it, and `axi_irq` is the OR of the five enabled bits with its latency unchanged. The base layers of release 1.1 are unchanged. At that commit make rebuilds release 1.1's database from its own RTL and scripts, and its final DEF is byte for byte that of the release 1.1 run. The RTL and bench of release 1.2 are there the patches in `eco/` applied to a copy, and the patched RTL is synthesized only as the reference for equivalence. The stage `make metal-eco` (`flow/metal_eco.tcl`, with its table of cells and nets in `flow/metal_eco_changes.tcl`) rewires spare cells and routes only the nets whose pins change, with every other net held in place.

- Spare cells used: 16 of the 416, in groups 36 to 39, two DFFHQNx1 for the two bits, which have no reset pin and are cleared through their data input during the synchronized core reset, and 3 AO22x1, 2 AOI22x1, 5 INVx2, 3 NAND2x1 and 1 NOR2x1. Left: 50 DFFHQNx1, 49 AO22x1, 50 AOI22x1, 99 INVx2, 49 NAND2x1 and 51 NOR2x1.
- Layers changed: M1 and V1 (via landings on the cell pins), M2, V2 and M3 (short connections in and between the groups), V3 and M4 (the three long connections, and four touched nets whose release 1.1 wire was on M4). Sign-off's frozen check holds the others, V4 to V9, M5 to M9 and Pad. The `[frozen]` section's `layers` names those held layers, because the check holds the layers it names (naming M1 to M4 failed it in the development run so_eco1, `runs/metal-eco.rst`), and its comment lists each changed layer with its reason.
- Frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32.
- New logic: +100.0 ps setup at SS and +41.4 ps hold at FF in `func`, +4,211.2 ps and +41.4 ps in `shift` (the stage's own report, `runs/metal-eco.rst`).
- The first layout of the change missed the 320 ps slew limit on one net (360 ps) in the stopped run head-229f7cb, and a spare inverter of group 37 now drives that wire.
- The two new flip-flops stay off the scan chains, which are unchanged. This costs about 620 of 1.12 million stuck-at faults (integration notes, Scan).
- The abstract and the four models were rebuilt and committed. They have the same pins and arcs as release 1.1's, and up to 3.14 ps of change in some arcs (integration notes, Hand-off views). The compensation table is unchanged. `make netlist-calibration` and the drop map by layer were run on the 1.2 layout (`runs/metal-eco.rst`, `runs/ir-grid.rst`).

One `make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5` from a clean checkout of 433ffa5 beside the locked limits (run `head-433ffa5`, `runs/head-433ffa5.rst`, its rows in `runs/signoff.csv` under `atoll_tc_eco`) rebuilt release 1.1's layout, made the metal change, the GDS and the hand-off views, ran the whole sign-off of `signoff/atoll_tc_eco.toml` in both modes at SS, TT and FF (with `frozen`, and `equiv`, `rtl` and `gatesim` on the ECO netlist), and then the own checks. It ended SIGNOFF OPEN: 29 checks pass, the lock, `frozen`, the rebuilt views and `equiv`, `rtl` and `gatesim` on the ECO netlist among them, `mutants` alone is open at 24 of 30, and all 10 own checks pass. The command took 204 minutes. Release 1.2's views are kept at commit 433ffa5, and the figures of its own table below come from that run. The commits after 433ffa5 up to b6650bc changed only this README, the documents and the records, and the sources were folded after it.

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

Release 1.4's figures on HEAD's layout (the sources of commit 2833e16) come from the whole sign-off run head-13fd371 and the own checks of that run, except where the source says otherwise.

| Target | Limit | HEAD's layout | Source |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, mutants open | sign-off, run head-13fd371 |
| Line rate, lowest port direction | at least 99.5% | 99.994% (100% at 0.8 ns) | bench `+test=workload` |
| Largest timestamp error, mean | 2.0 ns, 0.5 ns | 0.946 ns, 0.042 ns | same, own timestamp check |
| Transmit latency, acceptance to the launch of /S/, every frame | 9 core plus 5 transmit cycles: 20.800 ns at 1.125 GHz (20.000 ns at 1.25 GHz) | 19.597 ns worst in sign-off's twelve runs, 19.966 ns in a longer burst; frames behind aborts 19.532 ns worst. At 1.25 GHz 19.827 ns in sign-off's runs, and **missed** in a longer burst: 20.105 ns (F6) | bench in the simulator, runs mends-6687fde and f6-6687fde |
| Setup and hold, every mode and corner | no negative slack | +32.0 ps setup (func, SS), +94.8 ps (shift, SS), +7.8 ps hold (FF) | sign-off `slack` |
| Clock-domain crossings | every crossing listed | 12 of 12 in both modes | sign-off `crossings` |
| Slew and capacitance | none over | 0 pins over, worst slew 277.5 ps at SS (320 ps) | sign-off `electrical` |
| Clocks | tree, port skew, clock slew | 40 of 40; core_clk port skew 19.5 ps (44.4 ps), clock slew 51.3 ps | sign-off `clocks` |
| LVS, routing, placement, grid, macros, DRC | none | pass, router DRC 0 | sign-off |
| Equivalence of the netlist, RTL against netlist, gate level | proved, simulated | equiv 6 of 6; rtl 7 of 7 (24,909 of 25,285 registers' next states proved, the rest on random cycles); gatesim 24 of 24 | sign-off |
| Static IR drop per rail | 2%, the block's share at most 1.0% | 0.73% VDD (5.14 mV), 0.68% VSS (4.77 mV) | sign-off `ir` |
| Power, sustained workload | none | 81.1 mW at TT (SRAMs 32.6 mW, clock 14.5 mW, leakage 1.1 mW) | sign-off `power` |
| Insertion delay, skew | 350 ps, 80 ps | core_clk 261.4 ps and 37.5 ps at SS, 177.7 ps and 29.0 ps at FF | own clock-tree check |
| Gray buses, skew and delay | 400 ps and 800 ps | 26.5 ps and 126.8 ps worst | own Gray-bus check |
| SLVT share, utilization | 35%, 54% +/- 1 | 9.9%, 54.7% (sign-off's figure 55.0%) | own checks |
| Coverage | 90% of lines and branches | 95.81% and 93.85% | sign-off `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 19 of 20 in control | sign-off `mutants` |
| Hand-off views | committed views equal the rebuilt ones | equal (views of commit 13fd371) | sign-off `rebuilt` |
| Timing models against the block | at most 1 ps optimistic, 10 ps pessimistic | 27 points each, within the limits: up to 5.20 ps pessimistic | `make views` in the same run |
| Layout offsets of the timestamps | measured for the compensation table | +92.9 to +101.8 ps at SS, +43.8 to +49.4 ps at FF | the compensation table of `make views-commit` on this layout |

### Release 1.2

These are release 1.2's figures, for its RTL (frozen at commit 715d2ba, with the patches of `eco/` at commit 433ffa5) and its die of 263.25 x 175.5 um (specification, Size). Every figure comes from the release run head-433ffa5 unless the row says otherwise.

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

The own timestamp check reads the workload run of the bench, and in run head-13fd371 it gave the figures below, the same as in runs head-5dd67d6 and head-6e72215. The run has 400 ingress frames per port, random clock phases and ±100 ppm, and the check holds every timestamp to 2 ns for every timestamp and 0.5 ns for the mean.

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

The own Gray-bus check on HEAD's layout (run head-13fd371) times every bus that crosses clocks in Gray code on the extracted parasitics at SS, against 800 ps of delay and 400 ps of skew.

| Bus | Bits | Largest delay (ps) | Skew (ps) |
|---|---|---|---|
| `g_port[0].u_rx_buffer.wr_gray` | 4 | 126.5 | 26.5 |
| `g_port[0].u_tx_buffer.wr_gray` | 4 | 123.0 | 22.3 |
| `g_port[1].u_rx_buffer.wr_gray` | 4 | 105.9 | 5.9 |
| `g_port[1].u_tx_buffer.wr_gray` | 4 | 101.2 | 1.5 |
| `g_port[2].u_rx_buffer.wr_gray` | 4 | 106.3 | 5.4 |
| `g_port[2].u_tx_buffer.wr_gray` | 4 | 100.4 | 1.7 |
| `g_port[0].u_rx_buffer.rd_gray` | 4 | 97.3 | 7.6 |
| `g_port[0].u_tx_buffer.rd_gray` | 4 | 126.8 | 8.0 |
| `g_port[1].u_rx_buffer.rd_gray` | 4 | 94.3 | 4.3 |
| `g_port[1].u_tx_buffer.rd_gray` | 4 | 110.3 | 11.4 |
| `g_port[2].u_rx_buffer.rd_gray` | 4 | 94.0 | 7.1 |
| `g_port[2].u_tx_buffer.rd_gray` | 4 | 107.9 | 3.6 |
| `g_rx_copy[0].u_time_copy.local_gray` | 16 | 96.2 | 9.2 |
| `g_rx_copy[1].u_time_copy.local_gray` | 16 | 95.4 | 5.5 |
| `g_rx_copy[2].u_time_copy.local_gray` | 16 | 94.9 | 5.3 |
| `u_tx_time_copy.local_gray` | 16 | 106.9 | 8.0 |

## Status

Closed:
- Release 1.4's two transmit defects (design review, F20 and F21): a frame behind an abort keeps its slot and starts within 9 core plus 5 transmit cycles, and a port whose port_enable is cleared as a continuing slot comes due keeps its engine running and sends the next frame. Each has a test that fails on the RTL of release 1.3 and passes after the mend at both grades (run mends-6687fde), and the bench bounds every frame's latency again with no exception.
- The nine defects of release 1.2's function (F10 to F18), mended in release 1.3, with their tests passing on release 1.4's RTL in `+test=cases`.
- The whole bench at both grades, the unit benches (21 of 21), the four-state reset check and the bad inputs (14 of 14) on release 1.4's RTL.
- The hand-off views of HEAD's layout, rebuilt and committed (commit 13fd371), and found equal by sign-off's `rebuilt` check.
- A whole sign-off of release 1.4's layout from a clean checkout (run head-13fd371): SIGNOFF OPEN, 28 checks passing and only mutants open, own checks 10 of 10, and its figures recorded in `runs/signoff.csv`.
- From earlier releases: the flow to a merged GDS, the power grid and IR drop, the spare cells, scan with its `scan_en` tree, the clock trees, the compensation table and layout offsets, the integration notes and the locked limits (see Release 1.2 and 1.1 below).

Open:
- Mutants (`atoll_tc:mutants:all`, a `tool:` row in `signoff/pending`): 24 of 30 against 26 in run head-13fd371 and in the landing check of ece6b75, with control at 19 of 20. The proofs of the six survivors end undecided under sign-off's fixed 20 s CPU limit, and the reasons known for each survivor are in the row: each is equivalent, or unreachable from the ports as the interface and integration notes allow them to be driven.
- The transmit latency of the 1.25 GHz grade: in a burst of 145 us a phase at 0.8 ns, longer than sign-off's, 7 frames start up to 20.105 ns after acceptance against the 20.000 ns of 9 core plus 5 transmit cycles (run f6-6687fde; design review, F6). Sign-off's runs at that grade pass, at 19.827 ns worst. The fixed latency of 16 slots (20.48 ns) lies above the limit at that grade, so the 1.25 GHz release needs a shorter L or a limit that covers it.
- The 1.25 GHz grade's layout (`atoll_tc_1g25:slack:setup/func/SS`) and mutants (`atoll_tc_1g25:mutants:all`): the baseline of the sources before release 1.3's mends misses setup by 15.8 ps, and the sources of releases 1.3 and 1.4 were not laid out at 1.25 GHz. Release 1.4's mutants give 24 of 30 at 0.8 ns (run m1g25-13fd371), with the survivors of the 1.125 GHz grade (design review, F6 to F8).
- Design review F19: an event frame accepted before an armed time load and started after it may leave with a wrong egress time (probe run probe-pause on the RTL of 5f446c6, `runs/function-mends.rst`). The integration notes load time only while no event message is in flight, so no allowed input reaches it, and the interface states it.

Known weaknesses:
- The formatter's own /E/ on an empty buffer inside a frame, which needs the pointer synchronizer to resolve a cycle late, fills a whole word and then a word with /T/, so it can leave a frame behind it up to 7 bytes short of the minimum gap (specification, Latency). No test reaches it.
- `enable_slot` times its writes of CONTROL from the bench's view of acceptance and start. On the RTL of release 1.3 six of its nine fabric steps and one of its eight engine steps hit the defect's window, so its other steps do not reach it there.
- After a time load or adjustment, frame starts pause for up to 200 slots. This follows from taking local time only at the grid's anchors and is documented in the interface (Time), but it costs about 270 ns of transmit time after each step.
- `make equiv-fold` proved HEAD's synthesis equal to release 1.2's patched RTL before the mends (run head-c769a7d). The mended sources differ from it by design, so the target now fails.
- The reopening edges that the interface gives after each reset were read from runs of the design, not proved. After a receive reset a frame whose /S/ is sampled on edge 7 or later is received and one on edge 5 or earlier is dropped, while one on edge 6 may be either, depending on the phase of the release against core_clk. The release test checks edge 5 and edge 6 at the two phases of its sweep, at which the design receives edge 6, which is more than the interface promises, and it does not check edge 7.
- The bench's checks of the Pdelay interval and Sync expiry ticks compare the programmed count with the time it stands for, and its bounds of PDELAY_REQ_TX and LINK_DELAY_COUNT are loose. The watchdogs count core cycles while most test time is line time.
- The timing models carry no derates, have no arcs for `scan_mode`, which both modes hold constant, and were compared with the block at 27 points of their slew and load axes, not between them.
- The layout offsets assume that the chip balances its trees to the block's mean clock arrival. The SRAMs have only a typical timing model, so the worst setup path and the SRAM power are estimates.
- Utilization is 54.7% in the own check and 55.0% in sign-off's figure, within its limit of 54% +/- 1 but near its upper edge (run head-13fd371).
- The spare flip-flops are clocked by `core_clk` only. Current density is not judged.

## Building and testing

The test command is

    make ci

which runs, side by side, sign-off's function checks of HEAD's sources (`signoff run signoff/atoll_tc.toml --only lock,design,bench,coverage,mutants`), sign-off's bench at core_clk 0.8 ns on the 1.25 GHz RTL (`signoff run signoff/atoll_tc_1g25.toml --only bench`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan, scan and scan-enable tree check, the Gray-bus report, equivalence of the placed netlist against the RTL, and sign-off's early checks on the placed DEF), and the unit benches, with the register block's bench at both grades and its two bad inputs, and the four-state reset check. From a clean clone with an empty HOME it passed 4 of 4 groups on commit 3d46a6a in 32 min 15 s with nothing else running (mutants 24 of 30, open as listed), on commit ece6b75 in 34 min 19 s beside the release run of 1.4 and a mutants run, with mutants at 24 of 30 open as listed, and on 43d2678 in 19 min 29 s with little else running. The longest parts are sign-off's mutants and its early timing of the placed DEF on one thread. `.ci/run` calls it.

Other targets: `make place` (through detailed placement), `make final` (the final layout of HEAD's sources), `make gds`, `make views` (the hand-off views and their checks), `make views-trial` (the abstract and the functional SS model under an empty top), `make views-commit` (copies the built views to `views/`), `make compensation` (the compensation table), `make layout-offsets`, `make netlist-calibration` (the calibration test on the final netlist with the layout's delays), `make final-picture`, `make own-checks`, `make scan-enable-report`, `make spare-check`, `make unit`, `make check-reset-x`, `make equiv-fold` (release 1.2's patched RTL against the synthesis of the sources, which fails on the mended sources by design), `make trial-1g25` (the 1.25 GHz trial through detailed placement, with its report and picture), `make gds-1g25`, `make report-1g25` and `make timing-1g25` (the 1.25 GHz grade to GDS in `build/atoll_tc_1g25`, its endpoint classes, trees, flavours, utilization and picture, and sign-off's timing group on it; any target takes `GRADE=1250` for that grade), `make metal-eco ECO_CHANGES=FILE` (a metal-only change on the final layout, written to `build/atoll_tc/metal_eco/`, which needs a sign-off configuration of its own with a `[frozen]` table, as release 1.2's `signoff/atoll_tc_eco.toml` at 433ffa5), `scripts/bench_bad_inputs.sh` (the bench on inputs that do not suit the grade), and `make signoff` (everything from the sources to the GDS and the views, then the whole sign-off run and the own checks; sign-off alone took about 196 minutes in the release run of 1.4 beside other runs and 146 minutes in that of 1.3 alone, and the whole command 204 minutes for the release run of 1.2 on a machine that ran a landing check beside it, 164 minutes for that of 1.1 and 107 minutes for that of 1.0 with `THREADS=8 SIGNOFF_JOBS=5`; sign-off alone needs up to about 16 GB, so nothing heavy may run beside it; `SIGNOFF_RECORD=1` records its figures and `SIGNOFF_RELEASE=1` applies the release bars). A release is rebuilt by the same command on a checkout of its own commit. Every stage keeps its database under `build/atoll_tc/` (`build/atoll_tc_1g25/` for the 1.25 GHz grade) and reruns only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools that the README in `tools/` names with their versions and steps (everything that names them lives in `tools/`), OpenROAD, Verilator, KLayout with its Python module, Python 3, GNU make, and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).
