1.25 GHz baseline layout
========================

The run grade-c769a7d is ``make gds-1g25 THREADS=8`` on the sources of commit c769a7d with an empty build
folder, followed by ``make report-1g25 THREADS=4`` and ``make timing-1g25 SIGNOFF_JOBS=4``. It builds the 1.25 GHz
grade (``GRADE=1250``: ``design_1g25.json`` with its grade package, ``constraints/atoll_tc_func_1g25.sdc``) in
``build/atoll_tc_1g25`` with the 1.125 GHz grade's outline (263.25 x 175.5 um), pins, floorplan, spare groups,
scan chains, power grid and every flow setting. Nothing was changed for speed. The flow took about 12 minutes
from synthesis to the merged GDS, and its final DEF has the sha256 3a3ac5f152c093d6…. The layout is a baseline,
not a release, and it has no hand-off views.

The 1.125 GHz grade's synthesis of the same commit is byte-identical to that of run head-47eee6f, so its layout
is that run's (final DEF 6df5f57225d7baa9…). Its figures below come from the same scripts on that layout.

Both grades were built again from a clean clone of commit 0614334 with an empty build folder, ``make gds-1g25
THREADS=8`` in 11 min 44 s and then ``make gds THREADS=8`` in 7 min 55 s. Their final DEFs have the same sha256
as above, 3a3ac5f1… for 1.25 GHz and 6df5f572… for 1.125 GHz.

Slack by stage
--------------

The endpoint classes are those of the placed trial (``flow/trial_report.tcl``, one corner a session). Setup is
at SS and hold at FF. Placement has ideal clocks and placement parasitics, the clock-tree stage has propagated
clocks and placement parasitics, and the final layout has its extracted parasitics.

==========================  ================  ================  ================
Figure                      Placement         Clock trees       Routed (final)
==========================  ================  ================  ================
Worst setup, SS             -101.7 ps         -23.8 ps          -19.0 ps
Total negative slack        -45,065.9 ps      -2,052.1 ps       -246.0 ps
Failing endpoints           1,308             281               88
Worst hold, FF              not timed         +9.2 ps           +9.4 ps
Failing hold endpoints      not timed         0                 0
==========================  ================  ================  ================

==================================  ======================  ======================  ======================
Class (endpoints, worst, TNS)       Placement               Clock trees             Routed (final)
==================================  ======================  ======================  ======================
Core register to register           482, -74.2, -11,815.8   2, -2.0, -2.1           1, -0.2, -0.2
SRAM (Sync tracker pending tables)  589, -101.7, -26,402.1  171, -23.3, -743.4      87, -19.0, -245.9
Fabric in and out                   237, -73.4, -6,847.9    108, -23.8, -1,306.6    0
AXI and cfg_clk                     0                       0                       0
Core to cfg and back                0                       0                       0
Receive and transmit domains        0                       0                       0
==================================  ======================  ======================  ======================

The placed trial of commit b979c2b (``trial-1g25.rst``) missed by 85.7 ps over 1,212 endpoints. This placement
of the grade's own synthesis misses by 101.7 ps over 1,308, in the same three classes. The repair after the
clock trees, which times at SS and FF with propagated clocks, closes nearly all of the core register class by
sizing and threshold swaps, and the repair on the global route's parasitics closes the fabric class. What is
left after routing is the Sync tracker's read of pending table B: 87 endpoints behind the SRAM's clock-to-output
of 239.8 ps and 22 SLVT cells of compare and count logic, the worst into ``u_sync_track.overflow_backlog[2]``.
One core endpoint in the peer delay engine misses by 0.2 ps. At 1.125 GHz the same layout flow meets every
endpoint after the clock trees.

Sign-off's timing
-----------------

``make timing-1g25 SIGNOFF_JOBS=6`` (``signoff run signoff/atoll_tc_1g25.toml -D build=build/atoll_tc_1g25 --only
timing --out build/signoff/timing_1g25``) judged the final layout in both modes at SS, TT and FF, with the setup
miss listed open in ``signoff/pending``. It took 142 minutes, most of it in the single-threaded audits of the
constraints in both modes at SS::

    PASS  electrical   13 of 13 items passed, 1378 s
    PASS  parasitics   3 of 3 items passed, 1378 s
    OPEN  slack        35 of 36 items passed, 1387 s
            fail setup/func/SS: -0.015806 ns (at least 0), u_sync_track.u_pending_b.u_macro/rd_out[48] to
            u_sync_track.overflow_backlog[2]$_DFF_P_/D; 23 of 50530 endpoints miss, by 0.07333 ns in all
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram7_64x28 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1387 s
    PASS  exceptions   3 of 3 items passed, 8503 s
    PASS  clocks       40 of 40 items passed, 8505 s
    PASS  constrained  19 of 19 items passed, 8506 s
    PASS  sdc          27 of 27 items passed, 8508 s
    figures: period_ns=0.8 setup_slack_ns=-0.015806 hold_slack_ns=0.009257 timed_endpoints=1.2765e+05 exceptions=19 excepted_endpoints=2.2004e+05 max_delays_ns=1.2
    SIGNOFF PARTIAL atoll_tc_1g25 (not signed off): 7 passed; open: slack

Hold is met in both modes with +9.3 ps at FF, and ``shift`` meets setup. Sign-off counts 23 failing endpoints
where the flow's own report counts 88, which average -2.8 ps. Sign-off's worst slack is 3.2 ps better than the
flow's on the same path. The difference in the counts was not traced further. An earlier run of the same check with ``shift`` as
the first mode of the configuration gave the same electrical, parasitics, slack and corners results and was
stopped during its audits, since the main mode must be ``func``.

The bench at 0.8 ns also ran on the layout's netlists, with ``signoff run signoff/atoll_tc_1g25.toml -D
build=build/atoll_tc_1g25 --only gatesim --out build/signoff/g08_gatesim -j 4`` (every run on the synthesized and
the final netlist, from three random starts and from all ones)::

    PASS  gatesim      22 of 22 items passed, 1917 s

Trees, repair and area
----------------------

Insertion delay and skew come from ``scripts/report_clock_tree.tcl`` (``make clock-report``) on the grade's own
constraints, as the latest rising arrival at the registers and macros of each clock.

==================================  ====================  ====================
Figure                              1.125 GHz             1.25 GHz
==================================  ====================  ====================
core_clk insertion, SS, final       255.0 ps              267.7 ps
core_clk skew, SS, final            34.3 ps               33.4 ps
core_clk insertion / skew, FF       170.6 / 24.3 ps       178.9 / 25.0 ps
core_clk at the tree stage, SS      273.2 / 37.8 ps       292.0 / 43.7 ps
Hold buffers, trees / route / ECO   1,374 / 1,119 / 1     2,097 / 1,230 / 2
Setup buffers, trees / route        1,392 / 247           3,326 / 0
Routing overflow                    0                     0
Edges over the adjusted capacity    31 (free tracks)      101 (free tracks)
Router DRC after the ECO            0                     0
Placed cells                        133,991               137,675
Cell area                           20,170.8 um2          20,423.7 um2
Utilization of the core             53.9%                 54.5%
SLVT share of cells                 9.3%                  10.9% (limit 35%)
==================================  ====================  ====================

The limit on insertion is 350 ps and on skew 80 ps. The 1.25 GHz repair after the trees swapped thresholds and
sizes on 70,558 instances and inserted 3,326 buffers, against 1,392 at 1.125 GHz. Hold repair inserted 3,329 buffers in all, against
2,494.

Cure for the speed release
--------------------------

The SRAM class is the one that the flow cannot close. It needs the pipeline stage that the trial's record names,
between the pending table's read and the tracker's queue and counters. The fabric class closed after routing, but
its margin there was not measured, and it failed by 23.8 ps after the trees, so the rewriter's decisions
prepared a cycle ahead stay a candidate. A SLVT swap has room (10.9% of 35%).

.. image:: grade-c769a7d.png

*Final layout of run grade-c769a7d, 137,675 cells, coloured by unit.*
