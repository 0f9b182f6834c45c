head-433ffa5: release 1.2, whole sign-off from a clean checkout
=================================================================

Release 1.2 is the metal change of release 1.1 that adds IRQ_STATUS[4] and
IRQ_ENABLE[4] (specification, Metal change of release 1.2). A clean clone of
commit 433ffa5 was placed beside the locked limits, with an empty build
folder, and made in one command::

    make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5

It synthesized the release 1.1 RTL and ran the flow to release 1.1's final
layout on 8 threads, applied the patches of ``eco/`` to a copy of the sources
and synthesized that copy as the reference for equivalence, made the metal
change (``make metal-eco``), the GDS and the hand-off views with their checks
(``make views``, ``make views-trial``), ran the whole sign-off of
``signoff/atoll_tc_eco.toml`` in both modes at SS, TT and FF with 5 jobs, and
then the own checks. The whole command took 204 minutes (12:48 to 16:12 UTC): the flow to the release 1.1 layout about 10, the metal change 2, the views 9, sign-off 181 and the own checks 3, on a machine that also ran a landing check of commit 159fb66 for its first 22 minutes. The run recorded ``runs/signoff.csv``. A first run of the same commit, on an earlier machine, was cut off by a stop of that machine after 23 of its checks had passed, and none of its figures are used; this run started again from an empty build folder.

The rebuilt release 1.1 DEF (``final/atoll_tc.def``) has the sha256
1b34f808109f276c054e35671dea7a44f07d690e42ef6146c9a2f31d189a9a89, that of the
release 1.1 run head-6e72215, and the DEF after the metal change
(``metal_eco/atoll_tc.def``) has 9a089327d609ef0718084f2fbe60dbd3a7890efe356a2beb1ff87320fab507b0,
that of ``make metal-eco`` of commit 5de61a1 in the build of the development
runs (``metal-eco.rst``), whose views the commit holds. The picture
``head-433ffa5.png`` was drawn from that layout, and ``make final-picture`` on
this run's build drew it again byte for byte.

==============================  ==========================================
Step                            Result
==============================  ==========================================
Release 1.1 synthesis           the netlist of release 1.1 (120,564 cells
                                in sign-off's count of run head-6e72215,
                                24,897 registers), as the equal DEF shows
Patched RTL's synthesis         120,125 cells and 24,899 registers in
                                sign-off's count, the reference for
                                equivalence only; nothing is laid out from
                                it, and synthesis maps the whole RTL anew,
                                so its count differs from release 1.1's
Final layout                    134,116 placed cells without fill, cells
                                20,206.2 um2, macros 4,097.8 um2,
                                utilization 54.0% (53.9% without the 416
                                spare cells), router DRC 0
Metal change                    16 spare cells in groups 36 to 39, 32 nets
                                routed again on M2 to M4 (733 um, 684 vias)
Frozen against release 1.1      19 of 19: cells_added 0, cells_removed 0,
                                cells_resized 0, cells_moved 0,
                                nets_rerouted 32
Setup and hold (sign-off)       +19.6 ps (func, SS) and +9.4 ps (FF); shift
                                +90.2 ps setup (SS)
Slew, SS                        worst 242.2 ps at spare_39_5/B1, a pin of
                                the change (limit 320 ps)
Clock slew at TT                50.0 ps worst, no pin over 60 ps
Static IR drop                  0.74% on VDD (5.14 mV), 0.68% on VSS
                                (4.75 mV)
Power, sustained workload       80.0 mW at TT (internal 56.9, switching
                                11.6, leakage 1.1; clock 14.1; SRAMs 32.6)
Bench                           19 of 19 items, the sync run with the new
                                checks among them; line rate 99.994%,
                                timestamp error 0.946 ns, mean 0.042 ns
Coverage                        94.86% of lines, 92.31% of branches
Mutants                         24 of 30 (bar 26), control 20 of 20;
                                mutants 4, 25 and 29 proved equivalent,
                                17 and 19 set aside
Equivalence, RTL, gates         equiv 6 of 6 against the patched RTL's
                                synthesis; rtl 7 of 7, 374 of 76,320
                                points on random cycles; gatesim 22 of 22
Crossings                       12 of 12 listed
Hand-off views                  LEF, four models and the compensation table
                                equal to the committed ones; every model
                                within its bounds at 27 points
Verdict                         SIGNOFF OPEN: 29 checks passed, mutants open
Own checks                      10 of 10 pass
==============================  ==========================================

Report lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 19 s
    PASS  frozen       19 of 19 items passed, 926 s
    PASS  lvs          7 of 7 items passed, 1401 s
    PASS  bench        19 of 19 items passed, 2622 s
    PASS  equiv        6 of 6 items passed, 2855 s
    PASS  electrical   13 of 13 items passed, 3765 s
    PASS  slack        36 of 36 items passed, 3783 s
    PASS  rtl          7 of 7 items passed, 4995 s
    PASS  gatesim      22 of 22 items passed, 5357 s
    PASS  ir           2 of 2 items passed, 6050 s
    PASS  drc          3 of 3 items passed, 7017 s
    OPEN  mutants      1 of 2 items passed, 7761 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
    PASS  routing      6 of 6 items passed, 9509 s
    PASS  exceptions   3 of 3 items passed, 10846 s
    PASS  clocks       40 of 40 items passed, 10848 s
    PASS  constrained  19 of 19 items passed, 10849 s
    PASS  sdc          27 of 27 items passed, 10850 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN atoll_tc_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Frozen
------

Sign-off's ``frozen`` check compared the final layout with the rebuilt release
1.1 layout (``[frozen]`` of ``signoff/atoll_tc_eco.toml``):

==========================  ======================================================
Item                        Result
==========================  ======================================================
ports, placement, pins,     0 changes each
pin order, outline,
clock tree, base layers
V4, M5, V5, M6, V6, M7,     0 changes each
V7, M8, V8, M9, V9, Pad
figures                     cells_added 0, cells_removed 0, cells_resized 0,
                            cells_moved 0, nets_rerouted 32
==========================  ======================================================

The layers that ``layers`` names are the ones the check holds unchanged. M1
to M4 with V1 to V3 are left out because the change needs them: V1 and M1 to
land on the spare cells' pins, M2 to M4 with V2 and V3 for its wires
(specification, Metal change of release 1.2).

Own checks
----------

============================  =============================================
Check                         Result
============================  =============================================
Four-state reset              pass, 30 control outputs known at every
                              sampled edge, ``axi_irq`` among them
Scan shift                    8 chains, 24,897 flip-flops, no mismatch;
                              the 52 spare flip-flops, the two new ones
                              among them, are off the chains
Scan enable                   24,933 enables at depth 4, fan-out within 16
                              and 32; setup +2,273.6 ps (SS), hold +94.7 ps
                              (FF); arrival 252.3 to 429.3 ps (SS) and
                              124.4 to 270.7 ps (FF)
SLVT share                    10.6% of cells (limit 35%)
Utilization                   54.0% (target 54%), 53.9% without spares
Spare cells                   16 used (``spare_36_6``, ``spare_37_1``,
                              ``spare_37_3``, ``spare_38_1`` to ``_3``,
                              ``_5`` to ``_7``, ``spare_39_1`` to ``_7``);
                              left 50 DFFHQNx1, 49 AO22x1, 50 AOI22x1,
                              99 INVx2, 49 NAND2x1, 51 NOR2x1; every cell
                              where the floorplan put it, the unused ones
                              with inputs tied and outputs open
Clock trees, SS               core_clk 220.2 to 254.2 ps, skew 34.0 ps;
                              core with cfg 34.0 ps
Clock trees, FF               core_clk 144.9 to 169.1 ps, skew 24.2 ps;
                              core with cfg 43.8 ps
Gray buses                    16 buses, worst delay 155.5 ps, worst skew
                              53.4 ps (limits 800 and 400 ps)
Timestamps per port           worst 0.946 ns (port A ingress), worst mean
                              0.042 ns (port A ingress)
Calibration table             the bench's table equals the one that this
                              run's calibration test writes
============================  =============================================

Not checked in this run
-----------------------

``make netlist-calibration`` and the drop map by layer were not part of this
run; both were run on the same final layout (sha256 9a089327) before it
(``metal-eco.rst``, ``ir-grid.rst``). The timing of the new logic by endpoint is
the metal change stage's own report, which this run printed with the same
figures (+100.0 ps setup at SS, +41.4 ps hold at FF). Sign-off's drc check ran
its deck on 98 of the die's 486 windows, as in every run. The equivalence
tool's own run on the ECO netlist was not repeated: it ended undecided at its
budget in development (``tools/README.rst``), and sign-off's ``equiv`` stands.
The mutants check stays open at 24 of 30, with survivors 3, 6, 13, 26, 30 and
31, the six of release 1.1; sign-off ran every survivor's proof with a 20 s
CPU limit at patience 30, as in run mutants12.
