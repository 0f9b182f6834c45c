Metal ECO of release 1.2: development runs
==========================================

Release 1.2 adds IRQ_STATUS[4] and IRQ_ENABLE[4] in the spare cells of release 1.1 (specification, Metal
change of release 1.2). These runs built and judged the change before the release run. Each names its build
folder: ``build/atoll_tc`` and ``build/b2`` are made by ``make metal-eco`` of commit f4959bf and later, and
``build/b2`` was started empty. The first layout of the change (15 spare cells, 31 nets, commit 229f7cb) missed
the slew limit on one net in the release run started from that commit, and the final layout (16 cells, 32 nets,
commit 5de61a1 and the release commit 433ffa5) mends it, as the section Slew describes. Figures are those of
the final layout unless they name the first.

Base layout
-----------

``make metal-eco eco-synth BUILD=build/b2`` from an empty folder ran synthesis of the release 1.1 RTL and the
whole flow to the final database and the ECO in 7 min 38 s on 8 threads. Its ``final/atoll_tc.def`` has the sha256
1b34f808109f276c054e35671dea7a44f07d690e42ef6146c9a2f31d189a9a89, the same as the final DEF of the release
1.1 run head-6e72215, so make rebuilds release 1.1's database from the committed files. The first layout's DEF
of ``build/b2``, of ``build/atoll_tc`` and of the run head-229f7cb are also equal (sha256 d59890b0), as are
the base DEFs of all three.

Change
------

The logic was written into ``flow/metal_eco_changes.tcl`` as one table of spare cells, pins and nets. It was
derived from the release 1.1 netlist. The existing bits 0 to 3 showed which nets carry the IRQ_STATUS clear
decode, the IRQ_ENABLE write decode and its inverse, the merged write data with the reset in it, the read
selects of both registers, and the factor of the ``irq`` register that bits 2 and 3 feed. The route stage
printed every cell of the final layout:

::

    metal ECO: spare_39_7  DFFHQNx1_ASAP7_75t_R  at 132.192 130.680  IRQ_STATUS[4], DFFHQNx1
    metal ECO: spare_39_6  AO22x1_ASAP7_75t_R    at 131.706 130.680  kept_n = status_n | clear_status & exec_data_4
    metal ECO: spare_39_5  AOI22x1_ASAP7_75t_R   at 131.166 130.680  status_next = !(core_reset | expired_n & kept_n)
    metal ECO: spare_39_1  INVx2_ASAP7_75t_R     at 130.086 130.680  status = !status_n
    metal ECO: spare_39_2  INVx2_ASAP7_75t_R     at 130.302 130.680  status_select = !status_select_n
    metal ECO: spare_39_3  NAND2x1_ASAP7_75t_R   at 130.518 130.680  status_read_n = !(status_select & status)
    metal ECO: spare_39_4  NOR2x1_ASAP7_75t_R    at 130.842 130.680  irq_low_23_n = !irq_low_23
    metal ECO: spare_38_7  DFFHQNx1_ASAP7_75t_R  at 103.248 130.680  IRQ_ENABLE[4], DFFHQNx1
    metal ECO: spare_38_6  AO22x1_ASAP7_75t_R    at 102.762 130.680  enable_next = enable_hold & enable | enable_write & merged_4
    metal ECO: spare_38_1  INVx2_ASAP7_75t_R     at 101.142 130.680  enable = !enable_n
    metal ECO: spare_38_2  INVx2_ASAP7_75t_R     at 101.358 130.680  enable_select = !enable_select_n
    metal ECO: spare_38_3  NAND2x1_ASAP7_75t_R   at 101.574 130.680  enable_read_n = !(enable_select & enable)
    metal ECO: spare_38_5  AOI22x1_ASAP7_75t_R   at 102.222 130.680  irq_low_234 = !(irq_low_23_n | status & enable)
    metal ECO: spare_37_1  INVx2_ASAP7_75t_R     at  72.198 130.680  exec_data_4 = !exec_data_4_n, a copy of its own for the 60 um to group 39
    metal ECO: spare_37_3  NAND2x1_ASAP7_75t_R   at  72.630 130.680  irq_4_read = !(status_read_n & enable_read_n)
    metal ECO: spare_36_6  AO22x1_ASAP7_75t_R    at  44.874 130.680  read_value_4_next = read_value_4 | irq_4_read & read_load
    metal ECO: _169410_/C2 moves to eco_irq_low_234
    metal ECO: u_config.read_value[4]$_DFFE_PP_/D moves to eco_read_value_4_next

The 32 nets that are routed again:

=====================  =======================================================================================
Kind                   Nets
=====================  =======================================================================================
added (16)             ``eco_exec_data_4``, ``eco_irq_status_4_n``, ``eco_irq_status_4``, ``eco_irq_status_4_next``,
                       ``eco_irq_status_4_kept_n``, ``eco_irq_enable_4_n``, ``eco_irq_enable_4``,
                       ``eco_irq_enable_4_next``, ``eco_status_select``, ``eco_enable_select``,
                       ``eco_status_read_n``, ``eco_enable_read_n``, ``eco_irq_4_read``, ``eco_irq_low_23_n``,
                       ``eco_irq_low_234``, ``eco_read_value_4_next``
opened, a pin moved    ``_051878_`` (irq_low_23, off the irq register's OA332 C2), ``_117252_`` (read_value_4, off
off (2)                the flip-flop's D)
opened, tie nets (4)   ``spare_36_tie``, ``spare_37_tie``, ``spare_38_tie``, ``spare_39_tie``
a load added (10)      ``_006526_`` (expired_n), ``_085567_`` (clear_status), ``_002215_`` (exec_data_4_n),
                       ``net5773`` (core_reset), ``_085317_`` (enable_write), ``_085318_`` (enable_hold),
                       ``_071406_`` (merged_4), ``_084980_`` (status_select_n), ``_085205_``
                       (enable_select_n), ``net3783`` (read_load)
=====================  =======================================================================================

The first table took the core reset and the read load from nets whose release 1.1 wire reached M6 and M7.
Copies of the same signals on M3 (``net5773`` and ``net3783``) were taken instead, so that the change stays on
M4 and below.

Route
-----

The router's help says that it may move loaded wires to make way, so every net that the change does not
touch is held as special wiring for the route (137,765 nets), and only the touched nets' wiring goes back into
the release 1.1 DEF. The stage was not tried without that hold. The route on M2 to M4
took about 10 s: 733 um of wire (M2 176, M3 212, M4 344) and 684 vias, and its violations fell from 14 to 0.

Timing of the new logic
-----------------------

From ``flow/metal_eco_paths.tcl`` on the extracted ECO layout (``build/atoll_tc``, the flow's timing without
sign-off's 5% OCV), in ps:

===================================  ============  ============  ============  ============
Endpoint                             func setup    func hold     shift setup   shift hold
                                     (SS)          (FF)          (SS)          (FF)
===================================  ============  ============  ============  ============
IRQ_STATUS[4] (``spare_39_7/D``)     +281.3        +47.9         +4,392.9      +48.6
IRQ_ENABLE[4] (``spare_38_7/D``)     +296.6        +41.4         +4,410.2      +41.4
``read_value[4]/D``                  +100.0        +60.0         +4,211.2      +60.0
``irq/D``                            +197.3        +90.9         +4,308.7      +96.5
===================================  ============  ============  ============  ============

The worst setup path runs from ``pending_address[7]`` through the read select and the existing read
multiplexer of bit 4 to the new AO22 of group 36 (57.9 ps on the first layout) and on to ``read_value[4]``. The worst hold path is
IRQ_ENABLE[4]'s own loop through its inverter and AO22. The timing of every other path is unchanged at the
flow's figures of ``final_timing.rpt``. Sign-off's timing of the release run is in its own record.

Slew
----

The release run started from commit 229f7cb (run head-229f7cb) failed sign-off's electrical check in both
modes at SS, while every other check that had ended passed (lock, rebuilt, size, structure, design, frozen,
placement, equiv, crossings, bench, coverage, lvs, grid, power, parasitics, slack, corners, ir, macros, gatesim
and rtl)::

    FAIL  electrical   11 of 13 items passed, 3260 s
            fail slew/func/SS: 6 pins over; worst spare_39_6/B2 0.3598 ns (at most 0.32), _169752_/B3 0.3485 ns (at most 0.32)

The six pins are those of ``exec_data_4``, which the existing INVx1 of ``exec_data[4]`` drove to its four loads
at x = 50 um, and which the first layout ran on to group 39 at x = 132 um. The run was stopped. The final layout
leaves that net as it was and drives the wire to group 39 from the register's own output through the spare
INVx2 of group 37, halfway. The stage's timing report now lists slew, capacitance and fanout violators at both
corners: on the first layout it listed the same six pins (383 ps at ``spare_39_6/B2`` in the flow's timing),
and on the final layout none.

Sign-off checks
---------------

The runs of this section judged the first layout.

================  ============================================================================================
Run               Result
================  ============================================================================================
so_eco1           design, structure and ``equiv`` pass (``equiv`` 318 s against the patched RTL's synthesis).
                  ``frozen`` passed its 7 kept items (ports, placement, base layers, pins, pin order, outline,
                  clock trees) with figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
                  nets_rerouted 31, and failed its 7 layer items, M1 to M4 with V1 to V3, with 20 to 31
                  changes each. The check holds the layers that ``layers`` names, so naming the layers that the
                  change uses cannot pass.
so_eco1_rtl       ``rtl`` passes against the patched RTL in 1,812 s, with 374 of 76,320 points on random runs.
so_eco2           ``frozen`` passes 19 of 19 with ``layers`` naming V4 to V9, M5 to M9 and Pad.
so_bench12        lock, design and bench (19 of 19 items, 197 s) pass on the patched bench.
so_ir12           ``power`` passes on ``build/b2``.
================  ============================================================================================

The spare check with the used list passed on the first layout in ``build/b2`` (15 used). Without the list it failed with 49 faults, the first
``spare_38_5/B2 (input) on eco_irq_enable_4, not spare_38_tie``, and with a list that names ``spare_40_3`` in
place of ``spare_37_3`` it failed with 4.

The equivalence tool's own run on the ECO netlist against the patched RTL, with the release 1.1 synthesis's
hints, ended undecided after its 600 s budget (``tools/README.rst``). Sign-off's ``equiv`` stands for it.

Views and calibration
---------------------

``make views`` on the first layout (``build/b2``) and on the final one (``build/atoll_tc``): every model
matches the block at its 27 points. Against release 1.1's views, the first layout's abstract had the same pins
and obstructions in another order, and its models the same pins and arcs. In each model 920 to 1,132 arcs
moved, by rounding or the new wires' coupling, at most 3.21 ps at SS (setup of ``fab_tx_a_ts[20]`` against
``core_clk``) and 0.78 ps elsewhere (``scan_in[2]``). The final layout's views, which the release commit holds,
compare with release 1.1's in the same way: the abstract's lines are the same in another order, and 888 to
1,088 arcs moved, at most 3.14 ps at SS (setup of ``scan_in[2]`` against ``core_clk``, beside the new wire of
group 37) and 1.04 ps elsewhere (``fab_tx_a_ts[20]``). The compensation table is unchanged. The comparison was
made number by number on the Liberty text, by pin, related pin and table.

``make netlist-calibration`` ran the calibration test on the ECO netlist with the layout's SDF beside the RTL,
once on the first layout (``build/b2``) and once on the final one (``build/atoll_tc``, 6 min 21 s), with the same
figures to the tenth of a ps. Shift of the netlist's mean value against the RTL's, against the static layout offsets of
the compensation table, in ps:

=======  ========  ===========  ============  ===========  ============
Port     Dir       SS netlist   SS static     FF netlist   FF static
=======  ========  ===========  ============  ===========  ============
A        ingress   +89.0        +93.5         +10.0        +43.5
A        egress    +102.0       +101.6        +49.3        +48.6
B        ingress   +82.1        +100.3        +43.3        +49.1
B        egress    +102.6       +102.8        +49.3        +49.1
I        ingress   +85.6        +95.0         +70.0        +48.2
I        egress    +102.3       +102.5        +49.2        +49.6
=======  ========  ===========  ============  ===========  ============

The egress shifts agree within 0.7 ps. The ingress shifts scatter by tens of ps in both directions, as they
did on release 1.0's layout, because each ingress value is the mean of 300 timestamps rounded to the
nanosecond at random clock phases. The first run used the bench of commit f4959bf, before the test patch, and
the second the patched bench, which does not change the ``calibration`` run.
