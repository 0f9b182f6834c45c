head-a680b7e: whole sign-off from a clean checkout
===================================================

The frozen RTL (commit 715d2ba) with the flow of commit 94972b0, which adds a
setup repair of failing paths after detailed placement, and the clock trees
without BUFx4f of commit 501e2db. It was made from a clean clone of commit
a680b7e with an empty home folder, in two commands::

    make gds THREADS=8
    make signoff SIGNOFF_RECORD=1 THREADS=5

The flow took 12 minutes and the sign-off run 1 h 45 min, followed by the own
checks. ``runs/signoff.csv`` is the row that this run recorded. The clone has
no copy of the lock beside it, so sign-off's ``lock`` check had nothing to
compare there; ``signoff lock`` in the project's own checkout passes.

The same flow had first run in ``build/p1`` from the stages of run
``head-501e2db`` up to timing-driven placement. Its final DEF and timing
report are byte for byte those of this run, so the layout offsets
(``layout_offsets.rst``), the hand-off views and the layout picture were made
from ``build/p1``.

==============================  ==========================================
Step                            Result
==============================  ==========================================
Synthesis                       120,564 cells, 24,897 registers
Placement, before setup repair  -51.5 ps at one endpoint, 18 failing
Placement, after setup repair   +10.7 ps, 43 cells resized and 12 pin swaps
Final layout                    134,121 placed cells without fill,
                                utilization 53.9%, router DRC 0
Setup and hold (sign-off)       +32.9 ps (func, SS) and +8.9 ps (FF), the
                                worst of both modes
Clock slew at TT                50.5 ps worst, no pin over 60 ps
Static IR drop                  10.8 mV (1.54%) on VDD and 10.9 mV (1.56%) on
                                VSS, both at history 2
Power, sustained workload       80.1 mW at TT (internal 57.0, switching 11.6,
                                leakage 1.1; clock 14.2; SRAMs 32.6)
Verdict                         SIGNOFF OPEN: 26 checks passed, mutants open
==============================  ==========================================

Report lines::

    PASS  slack        36 of 36 items passed, 2659 s
    PASS  clocks       40 of 40 items passed, 5585 s
    PASS  ir           2 of 2 items passed, 3383 s
    PASS  routing      6 of 6 items passed, 6286 s
    OPEN  mutants      1 of 2 items passed, 5119 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN atoll_tc (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS: 0.032941 ns (at least 0), u_sync_track.u_pending_a.u_macro/rd_out[55] to u_sync_track.write_slot[0][22]$_DFFE_PP_/D
    hold/func/FF: 0.008894 ns (at least 0), g_port[2].u_rx_front.word_count[12]$_DFF_P_/QN to g_port[2].u_rx_buffer.entry[171]$_DFF_P_/SI
    slew/func/TT: 50.513 ps (at most 60), u_sync_track.expiry_ticks[1]$_DFF_P_/CLK; 0 of 24897 pins over

The worst setup path starts at an SRAM, whose timing view is typical only, so
sign-off calls it an estimate.

Passed: size, structure, design, equiv, placement, crossings (10), bench (18
items), lvs, coverage (94.7% of lines, 91.8% of branches), grid, electrical,
parasitics, slack, corners, rtl, power, macros, ir, gatesim (20 runs on the
synthesized and final netlists), drc, exceptions, clocks, constrained, sdc,
routing and goals. Open: ``mutants``, 24 of 30 in the all-modules draw (bar
26) and 20 of 20 in control logic; the six survivors and their reasons are in
``signoff/pending``. Nothing to judge: lock (above), frozen, antenna, rebuilt,
levels, faults, and record, which wrote its row.

Setup at placement
------------------

Before repair, one bit of the offset sum of statistics path 0
(``u_sync_track.g_stats[0].m3_total[64]``) missed by 51.5 ps, and 17 more
endpoints missed by less, most of them in the same sum. The path has 22 cells, but its
launching flop, an SDFHx1 with 11.3 fF on its output, took 152 ps and the
first gate 126 ps at a 181 ps slew. Sizing was the cure, not the logic::

    Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |  WNS    |  TNS   | Viol | Worst
       0 |       0 |       0 |        0 |      0 |     0 | +0.0% | -51.461 | -371.7 |   18 | u_sync_track.g_stats[0].m3_total[64]
    final|       0 |      43 |        0 |      0 |    12 | +0.0% |  15.468 |    0.0 |    0 | u_sync_track.g_stats[1].m1_saturate

(columns shortened). The flow's placement report (``make timing``) then gives
+10.7 ps setup and +9.9 ps hold on every clock. The same repair without the limit to
cells on failing paths met timing too, but resized 35,617 cells and rebuilt
2,068 cones of logic, and one limited to sizing and pin swaps resized 5,001
cells and still missed by 12.7 ps (trials on the same database, not kept). The routed design is close to
run ``head-501e2db``:

===========================  ==============  ==============
Figure                       head-501e2db    head-a680b7e
===========================  ==============  ==============
Setup at placement           -49.7 ps        +10.7 ps
Setup at SS (flow report)    +25.0 ps        +25.2 ps
Hold at FF (flow report)     +9.7 ps         +8.4 ps
Setup at SS (sign-off)       not run         +32.9 ps
Hold at FF (sign-off)        not run         +8.9 ps
core_clk insertion, SS       254.0 ps        245.8 ps
core_clk skew, SS            34.4 ps         32.9 ps
SLVT share                   9.8%            9.6%
Utilization                  53.8%           53.9%
===========================  ==============  ==============

Own checks
----------

===================  =============================================  ======
Check                Figure                                         Result
===================  =============================================  ======
Four-state reset     30 control outputs known at every sampled      PASS
                     edge
Scan shift           8 chains, 24,897 flops, 7,235 shift edges      PASS
SLVT share           9.6% of the cells, limit 35%                   PASS
Utilization          53.9% (cells and macros over the core)         PASS
Clock trees, SS      core_clk 245.8 ps insertion, skew 32.9 ps;     PASS
                     core with cfg 32.9 ps; every clock within
                     350 ps
Clock trees, FF      core_clk 162.3 ps, skew 21.9 ps                PASS
Gray buses           16 buses on extracted parasitics, worst delay  PASS
                     118.2 ps, worst skew 11.3 ps
===================  =============================================  ======

Not run on this layout: a gate-level simulation with layout delays, which
would check the layout offsets of the timestamp paths.
