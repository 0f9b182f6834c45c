1.25 GHz trial through detailed placement
=========================================

The run trial-b979c2b is ``make trial-1g25 THREADS=4`` on a clean checkout of commit b979c2b with an empty
build folder. It synthesizes the sources of that commit (release 1.2's function) under
``constraints/atoll_tc_func_1g25.sdc`` and places them in ``build/trial_1g25``, with the floorplan, pins, scan
flops, clock gates and spare cells of the 1.125 GHz flow. The constraint file differs from the functional one
only in the periods of core_clk (800 ps) and cfg_clk (1,600 ps, edge-aligned with core_clk) and in the scan
ports' budgets, which are 40% of the period. The uncertainties (27, 53 and 75 ps setup, 8 ps hold), the OCV
derates and the port budgets in ns are those of the locked limits. The run took 1 min 51 s. Its
``4_place.def`` has the sha256 dc8cfd3c…, the same as a run of the working tree at 4 threads before the
commit. No RTL was changed for speed, and nothing was routed.

Timing is at SS after detailed placement with ideal clocks and placement parasitics
(``flow/trial_report.tcl``). The same script on the 1.125 GHz placement of the same sources (the
``4_place.odb`` of run head-2dd678e) gives the first column.

===============================  =================  =================
Figure                           1.125 GHz          1.25 GHz
===============================  =================  =================
Synthesis estimate of the clock  missed by 13 ps    missed by 115 ps
Cells after synthesis            120,431            119,988
Placed cells                     129,816            130,543
Worst setup slack                -2.8 ps            -85.7 ps
Total negative slack             -6.1 ps            -28,530.6 ps
Failing endpoints                3                  1,212
SLVT share of cells              7.1%               9.7%
===============================  =================  =================

At 1.125 GHz the three failing endpoints close in the later stages, as in every release run (the clock
tree stage repairs setup at SS). At 1.25 GHz every failing endpoint is captured by core_clk. The cfg_clk
paths keep +308.9 ps, core_clk to cfg_clk +411.9 ps and cfg_clk to core_clk +201.9 ps. The crossings to and
from the link clocks are bounded at 800 ps by maximum delays that do not depend on the core period, and they
keep +25.6 ps (receive port B's buffer into the parser) or more.

Failing endpoints by class
--------------------------

=================================  =========  ============  ==============  ================================
Class                              Endpoints  Worst (ps)    TNS (ps)        Distinct cells R / L / SL
=================================  =========  ============  ==============  ================================
Core register to register          582        -85.7         -11,701.6       997 / 1,771 / 1,338
SRAM                               503        -81.2         -14,518.4       686 / 758 / 286
Fabric in and out                  127        -83.1         -2,310.6        106 / 175 / 110
AXI and cfg_clk                    0          +308.9        0               none
Core to cfg and back               0          +201.9        0               none
Receive and transmit domains       0          +25.6         0               none
=================================  =========  ============  ==============  ================================

The cell counts take every cell on every failing path once, the launching and capturing flip-flops among
them, which stay RVT. The core class's endpoints lie in the Sync tracker's statistics (234), the three
receive paths (147), the three rewriters (103), the peer delay engine (34), the time base (33), the grid (27)
and the register block (4). Every SRAM endpoint lies in the Sync tracker, and every fabric endpoint in a
rewriter.

The 20 worst endpoints
----------------------

========  =======  =============================================  ==========================================  ======  ===========
Class     Slack    Start                                          End                                         Cells   R / L / SL
========  =======  =============================================  ==========================================  ======  ===========
core      -85.7    g_port[0].u_rewriter.residence_top[8]          g_port[0].u_rewriter.cf_new[63]             23      3 / 13 / 7
core      -63.9    u_tx_grid.slot_ref[157]                        g_port[0].u_rewriter.candidate_slot[13]     22      2 / 11 / 9
core      -63.2    u_tx_grid.slot_ref[157]                        g_port[0].u_rewriter.candidate_slot[11]     22      2 / 11 / 9
core      -62.1    u_tx_grid.slot_ref[157]                        g_port[0].u_rewriter.candidate_slot[14]     21      2 / 11 / 8
core      -61.6    u_tx_grid.slot_ref[157]                        g_port[0].u_rewriter.candidate_slot[12]     21      2 / 11 / 8
SRAM      -81.2    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.overflow_backlog[2]            26      1 / 0 / 24
SRAM      -77.5    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.overflow_backlog[1]            26      1 / 0 / 24
SRAM      -77.1    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.overflow_backlog[0]            25      1 / 1 / 22
SRAM      -70.1    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.overflow_backlog[3]            26      1 / 0 / 24
SRAM      -61.1    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.write_slot[1][21]              24      1 / 2 / 20
SRAM      -60.7    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.paired_backlog[1]              25      1 / 2 / 21
SRAM      -60.5    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.write_slot[1][8]               22      1 / 2 / 18
SRAM      -60.3    u_sync_track.u_pending_a.u_macro/rd_out[61]    u_sync_track.write_data[0][226]             23      2 / 1 / 19
SRAM      -60.1    u_sync_track.u_pending_a.u_macro/rd_out[61]    u_sync_track.write_data[0][229]             23      2 / 1 / 19
SRAM      -59.3    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.write_data[1][121]             23      1 / 2 / 19
SRAM      -59.1    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.write_data[1][71]              23      1 / 2 / 19
SRAM      -58.8    u_sync_track.u_pending_b.u_macro/rd_out[54]    u_sync_track.paired_backlog[2]              26      1 / 4 / 20
fabric    -83.1    fab_tx_a_valid                                 g_port[0].u_rewriter.offer_engine           16      1 / 4 / 11
fabric    -79.1    fab_tx_b_last                                  g_port[1].u_rewriter.offer_engine           10      1 / 1 / 8
fabric    -59.1    fab_tx_b_last                                  g_port[1].u_rewriter.fab_ready              10      0 / 2 / 8
========  =======  =============================================  ==========================================  ======  ===========

The slack is in ps, and the cells are those on the path with their threshold flavours.

Cause and cure of each class
----------------------------

Core register to register. The worst path is the upper half of the correction-field add in port A's
rewriter. ``residence_top`` enters a ripple chain of 12 full adders (FAx1, the kit's only size), 13 of the
path's 23 cells are LVT, and the chain alone takes 460 ps of the 816 ps. The other units fail in the same
way: the time base's 104-bit add (28 cells), the grid's anchor time, the receive paths' count conversion
and wrap sums, the peer delay engine's totals and the tracker's statistics products and sums are carry
chains of 20 to 30 cells with a third to a half of them LVT. The second group is the grid's ``slot_ref``, which feeds all three rewriters' candidate slots. Bit 157
leaves the grid at (218, 99) um with a fan-out of 5, and a rebuffer at (208, 41) um drives 9 loads (89 ps)
before the logic of port A's rewriter, whose register sits at (166, 40) um. Vt closes most of this class. The failing paths hold 1,771 LVT and 997 RVT cells, flip-flops
included, and making every LVT cell of them SLVT raises the share from 9.7% to about 11%, against the limit
of 35%. In this kit an SLVT cell is 16 to 19% faster than
its LVT twin at the middle of its SS table (FAx1 38.3 against 47.4 ps, INVx1 20.0 against 23.7 ps), which
takes about 80 ps off the 470 ps of LVT cells on the worst path, a little short of its 85.7 ps. The correction
add also needs its upper half split further. The specification gives the correction-field update three
cycles while the first word waits, so a split within them leaves the latency as it is. ``slot_ref`` needs sizing and a copy of the
register per rewriter, placed beside each, which is a change of the RTL's register count but not of its
cycles.

SRAM. Every endpoint is in the Sync tracker and starts at a pending table's read data, which arrives 240 ps
after the clock (the SRAM's typical model with the 10% derate of the constraints). It then passes 22 to 26
cells of entry match, slot choice and write-queue update in the same cycle. The verdict register itself
keeps its slack. What fails is the write queue (``write_data``, 427 endpoints, and ``write_slot``) and the
backlog counters behind it. The path cells are already SLVT (24 of 26 on the worst path), so neither Vt nor
sizing can take 80 ps off it. The cure is a pipeline stage: register the match result and the read entry,
and update the write queue and the counters one cycle later, with the window match extended to the entry
in flight. The verdict keeps its cycle. A stage on the verdict path itself would not fit, because the last
word of a Sync waits at most 8 core cycles for it and the tracker's unit bench already saw verdicts
after 10 cycles in bursts (specification, Limitations).

Fabric in and out. The fabric's inputs arrive 440 ps after core_clk (the locked limits' budget in ns),
which leaves 291 ps after uncertainty and setup at 800 ps, against 380 ps at 1.125 GHz. The rewriter decides
``offer_engine``, ``fab_ready``, ``input_state`` and the previous frame's end from ``fab_tx_X_valid`` and
``fab_tx_X_last`` in the same cycle, through 10 to 16 cells that are mostly SLVT already, behind the input
buffer and a rebuffer. The fabric's outputs meet. Placement's repair has already buffered these inputs,
and the logic behind them is mostly SLVT, so the cure is in the RTL. A register on ``valid`` and ``last`` at
the boundary would add a core cycle between acceptance and the decision, and so 0.8 ns to the transmit
latency. At 0.8 ns that latency reaches 19.71 ns against the limit of 9 core plus 5 transmit cycles (20.00
ns) in the bench's ``burst_ppm`` run (run grade_08, ``runs/bench-grades.rst``), so such a stage does not fit.
The decision must instead be prepared a cycle ahead for both values of ``valid`` and ``last``, from
registered state, so that the inputs only select between the two results in the last gate.

AXI and cfg_clk, core to cfg and back, and the receive and transmit domains need nothing. Their least
margins are +308.9 ps, +201.9 ps and +25.6 ps, the last on a crossing bounded in ns.

Picture
-------

.. image:: trial-b979c2b.png

Placed cells of run trial-b979c2b, coloured by unit as in the final-layout picture. The floorplan is that
of release 1.2. Port A's logic lies in two groups, north-west and south-west of the pending tables, and the
Sync tracker fills the west band beside the pending and statistics SRAMs.

Not done
--------

The trial stops after detailed placement, so clock skew, the hold repair and the routed parasitics are not
in these figures. At 1.125 GHz the same stage gave -2.8 ps, and the routed layout of release 1.2 gave +19.6
ps. None of the cures above was tried. Synthesis ran at its usual effort. Its log estimates that its
highest effort would win some 3% of the period (about 24 ps) in six times the time
(``tools/logs/head-7e3e342.txt``), and that was not tried either.
