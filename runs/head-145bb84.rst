head-145bb84: release run, whole sign-off from a clean checkout
=================================================================

The frozen RTL (commit 715d2ba) with the flow, views, bench and checks of
commit 145bb84. A clean clone of that commit was placed beside the locked
limits, with an empty home folder and an empty build folder, and made in one
command::

    make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5

It ran synthesis and the flow to the GDS on 8 threads, built the hand-off
views and their checks (``make views``, ``make views-trial``), ran the whole
sign-off in both modes at SS, TT and FF with 5 jobs, and then the own checks.
The whole command took 107 minutes, of which the flow and the views took about 10. The run
recorded ``runs/signoff.csv``. Sign-off's ``lock`` compared the locked limits
this time, and ``rebuilt`` compared the committed views with the ones just
built.

The final DEF is byte for byte that of run ``head-a680b7e`` (and of
``build/p1``), because neither the RTL nor the flow changed between the two
commits. Every layout and timing figure below therefore repeats that run's.
The bench changed (the ``release`` test, tagged Pdelay requests and a renewed
compensation table), so the bench, coverage and timestamp figures are new.

==============================  ==========================================
Step                            Result
==============================  ==========================================
Synthesis                       120,564 cells, 24,897 registers
Final layout                    134,121 placed cells without fill, cells
                                20,150.3 um2, macros 4,097.8 um2,
                                utilization 53.9%, router DRC 0
Setup and hold (sign-off)       +32.9 ps (func, SS) and +8.9 ps (FF), the
                                worst of both modes
Clock slew at TT                50.5 ps worst, no pin over 60 ps
Static IR drop                  1.56% (10.9 mV), worst rail
Power, sustained workload       80.1 mW at TT (internal 57.0, switching 11.6,
                                leakage 1.1; clock 14.2; SRAMs 32.6)
Bench                           11 runs pass; line rate 99.994%, timestamp
                                error 0.946 ns, mean 0.042 ns
Coverage                        94.86% of lines, 92.31% of branches
Mutants                         24 of 30 (bar 26), control 20 of 20
Hand-off views                  LEF, four models and the compensation table
                                equal to the committed ones
Verdict                         SIGNOFF OPEN: 28 checks passed, mutants open
Own checks                      8 of 8 pass
==============================  ==========================================

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  slack        36 of 36 items passed, 2320 s
    PASS  ir           2 of 2 items passed, 2943 s
    OPEN  mutants      1 of 2 items passed, 4963 s
    PASS  clocks       40 of 40 items passed, 5294 s
    PASS  routing      6 of 6 items passed, 5842 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN atoll_tc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

    setup/func/SS: 0.032941 ns (at least 0), u_sync_track.u_pending_a.u_macro/rd_out[55] to u_sync_track.write_slot[0][22]$_DFFE_PP_/D
    hold/func/FF: 0.008894 ns (at least 0), g_port[2].u_rx_front.word_count[12]$_DFF_P_/QN to g_port[2].u_rx_buffer.entry[171]$_DFF_P_/SI
    slew/func/TT: 50.513 ps (at most 60), u_sync_track.expiry_ticks[1]$_DFF_P_/CLK; 0 of 24897 pins over
    die_area_um2: 46200 (at most 46200)

Worst paths
-----------

The worst setup path (func, SS) starts at the read data of pending-copy table A
and ends at the write slot of the pairing engine, all in core_clk::

                                        1.0058   data arrival time
                              0.8889    0.8889   clock core_clk (rise edge)
                             -0.0270    1.0519   clock uncertainty
                              0.0092    1.0611   clock reconvergence pessimism
                             -0.0223    1.0388   library setup time
                                       -1.0058   data arrival time
                                        0.0329   slack (MET)

It starts at an SRAM whose timing view is typical only, so sign-off calls it
an estimate. The worst hold path (FF) runs from the receive front end's word
count of port I into the scan input of a receive buffer entry in the same
rx_clk_i domain, 134.3 ps of arrival against 125.4 ps required, +8.9 ps.

Own checks
----------

============================  =============================================
Check                         Result
============================  =============================================
Four-state reset              pass
Scan shift                    8 chains, 24,897 flip-flops, no mismatch
SLVT share                    9.6% of cells (limit 35%)
Utilization                   53.9% (target 54%)
Clock trees, SS               core_clk 212.9 to 245.8 ps, skew 32.9 ps;
                              core with cfg 32.9 ps
Clock trees, FF               core_clk 140.4 to 162.3 ps, skew 21.9 ps;
                              core with cfg 39.5 ps
Gray buses                    16 buses, worst delay 118.2 ps, worst skew
                              11.3 ps (limits 800 and 400 ps)
Timestamps per port           worst 0.946 ns (port A ingress), worst mean
                              0.042 ns (port A ingress)
Calibration table             the bench's table equals the one that this
                              run's calibration test writes
============================  =============================================

Passed: lock, rebuilt (6 views), size, design, structure, equiv, crossings
(10), lvs, electrical, parasitics, slack (36), corners, power, placement,
coverage, grid, bench (19 items), ir, rtl, macros, gatesim (22 items), drc,
exceptions, clocks (40), constrained, sdc, routing and goals (4, the die-area
goal of the lock among them). Open: ``mutants``, 24 of 30 in the all-modules
draw (bar 26) and 20 of 20 in control logic. The survivors, the three attempts
on each of the four that the interface might reach, and the reasons are in
``mutant_tests.rst`` and ``signoff/pending``. Nothing to judge: frozen, antenna
(the kit has no antenna rules), levels, faults, and record, which wrote its row.

Not checked in this run: the gate-level calibration with the layout's delays
(``make netlist-calibration``) was run on ``build/ch``, a copy of the same
layout, not in this run.
