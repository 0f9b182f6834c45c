head-e9cf18f: whole sign-off of the frozen design
=================================================

The frozen RTL (commit 715d2ba) with the flow of commit e9cf18f: the link
delay histories stacked 20 um apart and M6 straps every 2.7 um. It was built
with ``make gds BUILD=build/ir2 THREADS=6`` from the working tree just before
that commit, whose files it holds, and judged by ``signoff run
signoff/atoll_tc.toml -D build=build/ir2 -j 5`` on every check in both modes
(2 h 4 min beside other jobs). The own checks ran with ``make own-checks BUILD=build/ir2``.
The bench checks read the testbench while the last checks were being added,
so the function figures are quoted from the landing checks on commit 341d433.

==============================  ==========================================
Step                            Result
==============================  ==========================================
Synthesis                       120,571 cells, 24,897 registers
Final layout                    135,326 cells without fill and taps,
                                utilization 54.0%, router DRC 0
Setup and hold (sign-off)       +16.2 ps (core_clk, func, SS) and +8.5 ps
                                (FF), worst of both modes
Static IR drop                  10.8 mV (1.54%) on VDD and 10.9 mV (1.56%) on
                                VSS, both at history 2, fed at the 216 M7 and
                                M8 crossings of each net
Power, sustained workload       78.7 mW at TT (internal 55.3, switching 11.7,
                                leakage 1.1; clock 12.8; SRAMs 32.6)
Verdict                         SIGNOFF FAIL: 26 checks passed, clocks and
                                record failed, mutants open
==============================  ==========================================

Failing items by class
----------------------

Clock trees: ``clocks`` found 133 of the 24,897 register clock pins over the
60 ps slew limit at TT, in both modes. All of them hang on seven BUFx4f leaf
buffers with 17 to 21 registers each, and the other 1,063 BUFx4f leaves stay
under the limit::

    fail slew/func/TT: 77.624 ps (at most 60), g_port[0].u_rx_path.out_word[178]$_DFFE_PP_/CLK; 133 of 24897 pins over
    fail slew/shift/TT: 77.624 ps (at most 60), g_port[0].u_rx_path.out_word[178]$_DFFE_PP_/CLK; 133 of 24897 pins over

Commit 501e2db leaves BUFx4f out of the tree (run ``head-501e2db``).

Records: ``record`` failed because ``runs/signoff.csv`` has no row. This run
was made without ``--record``; ``make signoff SIGNOFF_RECORD=1`` now passes it::

    error run: runs/signoff.csv has no row for atoll_tc: run once with --record, and commit it

Function: ``mutants`` is open at 24 of 30 in the all-modules draw (bar 26)
and 20 of 20 in control logic. The six survivors are listed with their
reasons in ``signoff/pending``.

Passed: lock, size, structure, design, equiv, rtl, crossings, placement,
grid, macros, routing (0 router violations), drc, lvs, parasitics, slack (36
items), corners, electrical, power, ir, gatesim (20 runs on the synthesized and
final netlists), bench, coverage (94.7% of lines, 91.8% of branches),
exceptions, constrained, sdc and goals. antenna, levels, frozen, rebuilt and
faults had nothing to judge.

Own checks
----------

===================  =============================================  ======
Check                Figure                                         Result
===================  =============================================  ======
Four-state reset     30 control outputs known at every sampled      PASS
                     edge
Scan shift           8 chains, 24,897 flops (core 7,195 each; cfg   PASS
                     232; rx 771 each; tx 767), 7,235 shift edges
SLVT share           11.0% of the cells, limit 35%                  PASS
Utilization          54.0% (cells and macros over the core)         PASS
Clock trees, SS      core_clk 266.0 ps insertion, skew 45.5 ps;     PASS
                     core with cfg 45.5 ps; every clock within
                     350 ps
Clock trees, FF      core_clk 174.8 ps, skew 32.3 ps; core with     PASS
                     cfg 33.6 ps
Gray buses           16 buses on extracted parasitics, worst delay  PASS
                     122.0 ps, worst skew 15.3 ps
===================  =============================================  ======

The scan trace first failed on this layout: repair had put an inverter pair
on the ``scan_mode`` input of the gate in front of each ``scan_out``, and the
trace accepted only buffers there. It now counts the inversions (commit
dbf075e) and still fails a chain with an odd count. The Gray-bus report ran
on the final layout for the first time (commit b0bea31).

Timing at placement
-------------------

On this run's detailed placement (ideal clocks, placement parasitics, SS)
core_clk has 16 failing endpoints, the worst -49.7 ps and the next -42.5 ps,
all in the statistics unit's moment sums (``u_sync_track.g_stats[0].m3_total``).
In run ``head-7269257`` the worst was -81.5 ps at a single endpoint,
``u_tx_grid.product_low[19]``, whose last two cells drove 12.9 fF of wire, and
the next -36.1 ps. A setup repair at placement, tried on that run's database
and not kept, left no endpoint below -20 ps but resized 41,618 cells.
