Atoll-TC integration notes
==========================

Atoll-TC is delivered as one hard block, ``atoll_tc``, which the switch places four times on one fabric, all four sharing core_clk and ``fab_time_load``. The ports, registers and their rules are in the interface specification, and the derivations behind the figures below are in the specification.

These notes describe the hand-off of release 1.2, built from commit 433ffa5. The sources after it hold the same function with bit 4 of IRQ_STATUS and IRQ_ENABLE as ordinary register bits, and a layout made from them would leave every spare cell free. No such layout has been handed off. The sources also hold a 1.25 GHz grade, which differs in its reset values of the increment and the two intervals (specification, Core clock grades). Its layout is a development baseline that misses setup, and it has no hand-off views.

Hand-off views
--------------

The block is handed off as a LEF abstract, four Liberty models, one for
each mode at SS and FF, and the compensation table. The abstract and the
models are written from the final database with its extracted parasitics,
one corner in each session, and all three kinds are kept in ``views/``. The
GDS, the netlist, the SPEF and both SDC files are written beside them by
``make views`` into the build folder, and are not kept in the repository.

The views in ``views/`` are those of HEAD's layout (release 1.4's sources, commit 2833e16; views committed in 13fd371), made by ``make views-commit`` on that layout, and sign-off's rebuilt check found them equal to a fresh build in the whole sign-off of release 1.4 from a clean checkout (run head-13fd371, ``runs/head-13fd371.rst``). The views of release 1.3 are kept at commit 443c68a. That layout keeps release 1.1's outline, pins, floorplan, grid and chain lengths, and its timing, clock arrivals and offsets are its own. The views of release 1.2 are kept at commit 433ffa5. They are those of run head-433ffa5, made by ``make signoff`` from a clean checkout of commit 433ffa5, in which sign-off's rebuilt check found the committed abstract, the four models and the compensation table equal to the ones that run built. Against release 1.1's views the abstract has the same pins and obstructions, the models have the same pins and arcs, and 888 to 1,088 arcs of each model moved by the coupling of the metal change's wires or by rounding, at most 3.14 ps at SS (setup of ``scan_in[2]`` against ``core_clk``) and 1.04 ps elsewhere. The compensation table is unchanged. The views of release 1.1 are kept at commit 6e72215 and those of release 1.0 at commit 145bb84.

Release 1.2 changes no cell, pin or clock tree of release 1.1 (sign-off's frozen check, run head-433ffa5), so the pin positions, the layout offsets and the chain lengths below, which name release 1.1's run head-6e72215, hold for it. The release run head-433ffa5 gave the same clock arrivals, power, IR drop, chain lengths and scan shift result as head-6e72215, and the scan-enable figures below are its own.

==================  ===============================  ==============================  ===============================  ===============================
View                File                             How it is made                  What it contains                 What it leaves out
==================  ===============================  ==============================  ===============================  ===============================
Abstract            ``views/atoll_tc.lef``           ``make views``, every used      Block of 263.25 x 175.5 um.      Internal wiring, antenna
                                                     layer blocked over the die      1,724 signal pins on the die's   figures of the pins.
                                                     (``flow/views_lef.tcl``)        edges: 143 west on M4, 1,141
                                                                                     north and 440 south on M5.
                                                                                     VDD and VSS as 25 M7 straps
                                                                                     each, for the top's M8.
                                                                                     Obstructions over the whole die
                                                                                     on M1 to M7 and on the
                                                                                     threshold-voltage implants.
Functional models   ``views/atoll_tc_func_ss.lib``   ``make views`` from the         Setup and hold of the inputs,    OCV derates, clock uncertainty,
                    ``views/atoll_tc_func_ff.lib``   functional constraints without  early and late clock-to-output   exceptions given with -through
                                                     ``set_driving_cell``,           arcs, clock insertion delay,     or -to, and arcs of the scan
                                                     propagated clocks               minimum period and pulse width,  outputs, scan enable and test
                                                     (``flow/views_liberty.tcl``)    pin capacitance and limits.      mode, which are held constant.
Shift models        ``views/atoll_tc_shift_ss.lib``  As above, from the shift        The same, at the shift mode's    As above. Test mode and the
                    ``views/atoll_tc_shift_ff.lib``  constraints                     5 ns on every clock, with the    resets are held constant in
                                                                                     arcs of ``scan_in``,             this mode and have no arcs
                                                                                     ``scan_out`` and ``scan_en``.    here either.
Layout and netlist  Build folder only                ``make views``, copies of the   GDS with the SRAM layouts        Not kept in the repository.
                                                     final layout                    merged, final Verilog netlist    The SPEF is one extraction
                                                                                     with the scan flip-flops and     with the platform's single set
                                                                                     stitched chains, SPEF of the     of RC rules, which serves both
                                                                                     routed block, and the            corners. There is no separate
                                                                                     ``func`` and ``shift`` SDC.      maximum or minimum RC view.
==================  ===============================  ==============================  ===============================  ===============================

The models' arcs are not derated. A top must apply its own OCV derates
(0.95 early, 1.05 late) and clock uncertainty to the block's cell as to any
other. Without them, the functional SS model read up to 25 ps more setup
slack than the block (at ``fab_rx_i_valid``). The SRAMs have a typical view
only, so every figure of a path through an SRAM is an estimate. Exceptions
with -through or -to are left out by the model writer, so a model may be
slightly tighter than the block. The bound of 800 ps from the reset ports and their false hold paths
must be given at the top again, since each model was compared with them in
place.

Each model is compared by ``flow/views_compare.tcl`` with the block in the
same mode and corner. Both sides read that mode's constraints with the port
delays on the bare clocks, and the worst setup and hold slack through every
port is taken, clock ports aside. The comparison is made at 27 points: the
lowest, middle and highest clock slew, data slew and output load on the
model's own table axes, each port at the values that all of its own tables
cover, with the pin's own capacitance taken off the load. Both sides see the
same slew and load at every point. A model may read up to 1 ps more slack than
the block and up to 10 ps less at any point, and ``make views`` fails beyond
that, on a port or check that only one side times, and in ``shift`` on a point
where ``scan_en`` is not timed.

The model writer takes the wire from an input pin to its first cell at the
constraints' zero slew. On a long input wire the block's late delay grows
with the slew at the pin, so the first models read up to 3.9 ps more setup
slack than the block at a slow input. Each input wire's late delay is now fixed
at its value for a 320 ps slew, the last slew of the kit's tables, before the
model is written, which leaves the model pessimistic by at most that growth at
a fast input. On the final layout of the release run ``head-433ffa5`` the results were:

=========  ======  ======  ===========================================  ===========================================
Model      Checks  Points  Most pessimistic                             Most optimistic
=========  ======  ======  ===========================================  ===========================================
func, SS   83,754  27      2.31 ps, setup, ``fab_tx_a_link_delay[20]``  0.39 ps, setup, ``fab_tx_a_link_delay[20]``
func, FF   83,754  27      2.34 ps, setup, ``fab_tx_a_link_delay[20]``  0.23 ps, setup, ``fab_tx_a_link_delay[20]``
shift, SS  84,078  27      3.68 ps, setup, ``scan_en``                  0.47 ps, setup, ``scan_en``
shift, FF  84,078  27      3.85 ps, setup, ``scan_en``                  0.29 ps, setup, ``scan_en``
=========  ======  ======  ===========================================  ===========================================

The most pessimistic differences lie at the middle clock slew and the lowest
data slew, where the input wire's late delay is taken at the slow slew, and
the most optimistic ones at the middle data slew, between two breakpoints of
the model's tables. Hold differs by at most 0.55 ps either way.

The shift models carry setup and hold arcs from ``scan_en`` against all six
clocks. The functional models have none, since ``scan_en`` is held at 0 in
that mode. Values between the grid points are not compared, and rise and fall
slews are set equal.

In a trial (``make views-trial``), a fresh session read only the technology
LEF, one cell library for its site, the abstract and the functional SS model,
placed the block in an empty top with every pin as a top port, and passed:
every pin of the abstract is in the model and the other way round, the top's
M8 straps land on all 48 supply straps, and all 1,724 pins have an access
point and were routed with no violation.

The compensation table (``views/atoll_tc_compensation.csv``) is described under Compensation, and the scan chains under Scan.

Pins
----

Every signal pin lies on the die edge on M4 (west) or M5 (north and south). The supplies are the M7 straps described under Power. The positions below are the spans of each group along its edge on the layout of the release run head-6e72215 (unchanged since release 1.0), measured from the south-west corner, and the LEF abstract gives every pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 12 10 46 32

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - north
     - M5
     - ``fab_tx_a_*``, ``fab_rx_a_*`` (188 and 192 pins)
     - 42.4 to 113.8
   * - north
     - M5
     - ``fab_time_load``
     - 115.8
   * - north
     - M5
     - ``fab_tx_b_*``, ``fab_rx_b_*`` (188 and 192)
     - 115.9 to 187.3
   * - north
     - M5
     - ``fab_tx_i_*``, ``fab_rx_i_*`` (188 and 192)
     - 189.4 to 260.8
   * - south
     - M5
     - ``pcs_rx_a_*`` (72), ``rx_clk_a``, ``rx_rst_a_n``, ``pcs_tx_a_*`` (72)
     - 48.9 to 113.8
   * - south
     - M5
     - ``pcs_rx_b_*`` (72), ``rx_clk_b``, ``rx_rst_b_n``, ``tx_clk``, ``tx_rst_n``, ``pcs_tx_b_*`` (72)
     - 143.5 to 187.3
   * - south
     - M5
     - ``pcs_rx_i_*`` (72), ``rx_clk_i``, ``rx_rst_i_n``, ``pcs_tx_i_*`` (72)
     - 217.1 to 233.0
   * - west
     - M4
     - ``axi_*`` (121), ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``scan_*`` (18)
     - 50.2 to 125.2

The east edge has no pins, so a neighbouring block can abut it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Period
     - Requirement at the block's pins
   * - core_clk
     - 888.889 ps
     - common to the four blocks and the fabric, balanced to the block's mean insertion delay
   * - cfg_clk
     - 1777.778 ps
     - core_clk divided by two, rising edges aligned with core_clk at the block's pins
   * - rx_clk_X
     - 2559.744 ps
     - recovered clock of port X, 390.625 MHz within 100 ppm
   * - tx_clk
     - 2559.744 ps
     - transmit reference of the three ports, balanced with the PCS capture registers

The block's trees reach their registers within 350 ps with at most 80 ps of skew within each domain and between core_clk and cfg_clk. Every budget below counts from the mean arrival of each clock at the block's registers, and the chip must balance its own trees to that arrival. The table gives the mean arrival that sign-off's clock check measured (without derates) and the range of the latest arrivals at the sinks from the project's clock-tree report (with the 5% late derate), both on the final layout of the release run head-6e72215 with extracted parasitics, and equal to the tenth of a ps in the release run head-433ffa5 of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Mean, SS (ps)
     - Mean, FF (ps)
     - Sinks, SS (ps)
     - Sinks, FF (ps)
   * - core_clk
     - 215.0
     - 143.5
     - 220.2 to 254.2
     - 144.9 to 169.1
   * - cfg_clk
     - 215.0
     - 118.9
     - 228.8 to 230.8
     - 125.4 to 128.0
   * - rx_clk_a
     - 126.5
     - 79.0
     - 133.3 to 139.0
     - 79.8 to 89.4
   * - rx_clk_b
     - 103.4
     - 63.4
     - 108.8 to 114.8
     - 65.8 to 70.2
   * - rx_clk_i
     - 150.3
     - 99.4
     - 154.4 to 163.0
     - 102.2 to 108.9
   * - tx_clk
     - 96.5
     - 62.6
     - 101.6 to 105.8
     - 64.8 to 68.5

core_clk and cfg_clk are timed together, because cfg_clk is core_clk divided by two with aligned rising edges. The chip must deliver them with their rising edges aligned at the block's pins, and inside the block the skew between the two trees is at most 34.0 ps at SS and 43.8 ps at FF (own clock-tree check, run head-6e72215). The Liberty models carry these insertion delays from the hand-off run. In the shift mode every clock runs at 5000 ps.

The six resets are active low and may be asserted and released at any time, because each passes a synchronizer in every domain that sees it. A reset must be held low for at least 10 ns, and the clocks of both sides of each elastic buffer must run during the pulse and for about ten cycles after it, or the buffer's clearing handshake does not complete. After core_rst_n is released the block clears its SRAMs, and AXI holds its ready signals low until ``core_ready``, about 150 core cycles later. Software then programs CLOCK_IDENTITY, DOMAIN, the compensation table, the intervals and CONTROL, because a core reset clears them all. After a core or transmit reset no frame leaves on ``pcs_tx`` until the transmit grid has measured again, about 8 us. The interface specification (Resets at the ports) gives, for each reset, the edges on which each port closes and reopens, counting the first rising edge that samples the reset port high as edge 1. A receive port takes a frame whose /S/ is sampled on rx_clk_X edge 7 or later after its rx reset, and drops one sampled on edge 5 or earlier, while one sampled on edge 6 may be either, depending on the phase of the release against core_clk, the AXI ready signals rise on cfg_clk edge 4 after a cfg reset, and on cfg_clk edge 67 after a core reset released in the first half of a cfg_clk cycle, once the SRAMs are cleared.

``fab_time_load`` must be high for exactly one core cycle and reach all four blocks on the same core_clk edge. A pulse held for two cycles loads twice.

Obligations of the fabric and the AXI master
--------------------------------------------

The fabric and the AXI master must keep the rules below, which the interface specification states in full (Fabric streams, Registers, Resets at the ports).

- Every ``fab_tx_X`` frame runs from the destination address through the FCS, with ``_keep`` all ones but on the last word, and carries with its first word the ingress time and link delay that its ingress port delivered, from any of the four blocks. It must leave within one second of its ingress.
- The fabric offers a frame's later words in time for their deadlines. A word that misses its deadline aborts the frame, which then ends with /E/ /T/ on the PCS and counts in TX_ABORTS.
- The fabric drops every ``fab_rx_X`` frame with flag bit 1 (peer delay messages, which the block has consumed), discards every ``fab_rx`` frame open when core_rst_n asserts, and offers a ``fab_tx`` frame cut by a core reset again from its first word, or drops it.
- Registers are 32-bit words. The block ignores the two low address bits and the protection bits, honours the byte strobes on every RW register, and answers SLVERR while ``core_ready`` is low. There is no time-out on a table access, so the master must allow for a wait while the table's owner is busy.
- The AXI master must be reset with the slave, because a cfg reset discards the responses of transfers already accepted.
- ``fab_time_load`` is high for exactly one core cycle and reaches the four blocks on the same edge.

Latency
-------

Every ``fab_rx_X`` word leaves at most 3 receive plus 6 core cycles (13.01 ns) after the receive cycle that completes it, in either lane and for any frame length, and fabric back-pressure never changes a timestamp. On transmit, the latency from the acceptance of a frame's first word to its /S/ on ``pcs_tx_X`` is the same for every frame within one core cycle plus one transmit cycle, and at most 9 core plus 5 transmit cycles (20.8 ns), because each frame starts at the slot that the rewriter fixed before accepting it. The workload run of the testbench measures both (specification, Latency).

Timing budgets
--------------

The external delay is the top's share of the period. The block's share is what is left after the external delay and the setup uncertainty, and it covers the block's input or output buffer, its wire and the boundary register. All inputs may change right after the clock edge (minimum external delay 0).

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 26

   * - Interface
     - Clock
     - External
     - Block
     - Notes
   * - ``fab_*``, ``fab_time_load`` in and out
     - core_clk
     - 440 ps
     - 422 ps
     - north edge, registered at the boundary
   * - ``axi_*`` in and out
     - cfg_clk
     - 980 ps
     - 745 ps
     - west edge, the master is across the die
   * - ``pcs_rx_X_*`` in
     - rx_clk_X
     - 1000 ps
     - 1485 ps
     - south edge beside rx_clk_X
   * - ``pcs_tx_X_*`` out
     - tx_clk
     - 1000 ps
     - 1485 ps
     - south edge, captured by the PCS on tx_clk
   * - ``scan_*`` in and out, shift mode
     - each chain's clock
     - 2000 ps
     - 3000 ps less uncertainty
     - west edge

Inputs are assumed to be driven by the equivalent of a BUFx4_ASAP7_75t_R, and each output may see 10 fF. The top must meet the external share with its own wire and registers, counted from the same mean arrival.

Power
-----

The block is fed only through its M7 straps, 0.544 um wide, one VDD and one VSS strap every 10.8 um and one more pair over the link delay histories at the die's middle (VDD at x = 131.081 um, VSS at x = 132.169 um), 25 per net, running north to south over the whole block (the LEF abstract gives their exact positions). The top must cross them with M8 straps at most 20 um apart and no more than 10 um from the north and south edges, which takes nine VDD and nine VSS M8 straps over the 175.5 um height of the frozen die, with at least four V7 cuts at every crossing.

The pitch follows from the drop along an M7 strap between two crossings, i x r x P^2 / 8 for a strap fed at both ends. Sign-off's power check gives 80.0 mW at 0.7 V for the sustained workload (run head-6e72215), about 114 mA over the 263.25 x 175.5 um block, which puts i = 27 uA per um on a strap. With the platform's M7 figure of about 0.4 ohm per square a strap has r = 0.74 ohm per um, so at P = 20 um the drop between crossings is 1.0 mV, 0.14% of the supply. Each of the 225 crossings per net carries about 0.5 mA on average, and four cuts (about 2 ohm) add another 1.0 mV. The SRAMs draw more than their share of a strap, which the block's own figure below includes.

Sign-off's power check gives the block's figures for the sustained workload of the testbench at TT (run head-6e72215): 80.0 mW in total, of which the seven SRAMs take 32.6 mW, the clock trees 14.1 mW and leakage 1.1 mW. The SRAM figure rests on the macros' typical model and the power that the sign-off configuration states for them, so it and the total are estimates.

Static IR drop is limited to 2% of the supply per rail, and the limit is shared between the levels because their drops add. The block's sign-off measures the drop from the crossings of its M7 straps with the top's M8 straps (the 225 points per net lie in ``signoff/atoll_tc.power.toml``, written from the final DEF by ``scripts/power_sources.py``) to its cells and SRAM pins. The block keeps its share at 1.0% or less, so the top has at least 1.0% (7.0 mV) from its bumps to every M8 crossing listed there. In release 1.1 (run head-6e72215) the block's figure is 0.74% on VDD (5.14 mV, at link delay history 0) and 0.68% on VSS (4.75 mV, at pending-copy table A), which leaves the top 1.26% (8.8 mV) on VDD and 1.32% (9.2 mV) on VSS. Release 1.0 gave the block 1.56% and left the top 0.44% (3.1 mV). The drop was then taken mainly by the histories' M4 pins, V4 cuts and the M6 and M7 between them and the nearest feed, and their own grid and M7 pair halved it (``runs/ir-grid.rst``).

Time load and adjust
--------------------

The four blocks keep equal local time only by loading it together. To load time and increment:

1. In every block, write INCREMENT_FRAC, INCREMENT_NS, LOAD_SEC_HIGH, LOAD_SEC_LOW and LOAD_NS, and set CONTROL.load_arm.
2. Pulse ``fab_time_load`` once. If the pulse is sampled at core edge n, local time after edge n+1 equals the loaded value in all four blocks.
3. Clear CONTROL.load_arm in every block, so that later pulses only capture.
4. Check STATUS.time_valid in every block.

A new increment takes effect only through such a load, which steps local time, so it is loaded while no event message is in flight between the blocks. An event frame still in a block's transmit path at the step may leave with a wrong egress time (interface specification, Time).

When the core of one block alone was reset, its local time restarts from zero and ``time_valid`` is 0. The block marks received event frames with ``_error`` and aborts transmitted ones until it is repaired as follows, without touching the other blocks:

1. Wait until the reset block answers OKAY, and program its registers again, leaving CONTROL.load_arm clear. Check that load_arm is clear in the healthy blocks too.
2. Pulse ``fab_time_load`` once. Every block copies its local time into CAPTURE_*.
3. Read CAPTURE_SEC_HIGH, CAPTURE_SEC_LOW, CAPTURE_NS and CAPTURE_FRAC from the reset block and from one healthy block, with no other pulse in between.
4. Compute the healthy capture minus the reset block's capture, rounded to the nanosecond, as seconds (two's complement, 48 bits) and nanoseconds below 10^9.
5. Write ADJUST_SEC_HIGH and ADJUST_SEC_LOW, then ADJUST_NS, in the reset block. The write of ADJUST_NS applies the difference once.
6. Check that STATUS.time_valid is 1 in the reset block.

The repaired block stays within 0.5 ns of the others, because the adjustment has no fraction. It restarts with the nominal increment, so the repair holds only while the switch runs the nominal increment. Otherwise all four blocks must be loaded again.

Compensation
------------

Software programs INGRESS_COMP and EGRESS_COMP of each port from the compensation table after every core reset. Each register holds a signed 32-bit value in ns x 2^16, so one unit is 2^-16 ns (about 15.3 fs). INGRESS_COMP is added to every ingress time of its port and EGRESS_COMP to every egress time. A value in ns is multiplied by 65,536 and rounded to the nearest integer before it is written, and a negative value is written as its two's complement.

The table has two parts. The calibration part is measured in simulation of the RTL, in which every register switches exactly at its clock edge. The calibration test of the bench runs traffic on the three ports without compensation and gives, per port and direction, the mean timestamp error negated and converted to ns x 2^16. These values are kept as the bench's compensation header (``tests/cases/atoll_compensation.svh``, written by ``tests/cases/make_compensation.tcl`` from the calibration output), which the bench programs in every other test. After every sign-off run the own check ``calibration-table`` confirms that the header equals the table that the run's own calibration test writes (seed 1). In the layout, a time copy's synchronizer sees a new count only after the Gray bus delay, so every timestamp reads a slightly older local time. With every clock referenced to the mean arrival at the block's registers, as for the port budgets above, the receive and transmit insertion delays cancel between the port register and the synchronizer, and the offset is the Gray bus delay plus the small difference between the time copy's core arrival and the mean core arrival. The layout part is this offset, which is added to the calibration value.

``make layout-offsets`` measures the offsets on the final layout, one corner per session, and writes them to ``runs/layout_offsets.rst``. On HEAD's layout, whose table ``views/`` holds, they are +92.9 to +93.5 ps for INGRESS_COMP and +101.1 to +101.8 ps for EGRESS_COMP at SS, and +43.8 to +45.8 ps and +48.6 to +49.4 ps at FF (the table that ``make views-commit`` built on it, which run head-13fd371 rebuilt equal). They are added to the calibration values at the corner that the chip's timing is closed at. The residence correction, which is egress less ingress, moves by only 2 to 12 ps. If the chip does not balance its trees to the block's mean arrival, the difference between its receive and transmit clock edges and that arrival adds to each offset directly.

``make compensation`` writes the table below as a hand-off view, ``atoll_tc_compensation.csv``, from the bench's compensation header and the layout offsets of the final layout. The table holds no date or path, so the copy kept in ``views/`` can be compared with a rebuilt one. The calibration values and the register values are in ns x 2^16, the offsets in ps, and the columns marked ns give the same values in ns.

.. csv-table:: Compensation table of HEAD's layout (release 1.4)
   :file: ../views/atoll_tc_compensation.csv
   :header-rows: 2

The offsets rest on static timing of the final layout, with its extracted parasitics, propagated clocks and no derates, taken midway between the early and the late arrival. ``make netlist-calibration`` checks them in simulation. It writes the delays of the final layout at SS and at FF as SDF, from the final database and its parasitics, and runs the calibration test on the final netlist with these delays and the kit's cell models, beside the RTL with the same seed. The netlist takes each delay midway between the early and the late value and runs without timing checks, because the synchronizers sample asynchronous data. Each clock is delayed by one period less its mean arrival at the block's registers, so that the registers see every edge at the bench's edge on average, as in a chip whose trees are balanced to that arrival. The SRAMs are behavioural models with the 218 ps read delay of their typical timing model, and no timestamp path passes through them.

The difference between the netlist's calibration value and the RTL's is the offset that the layout adds. The table gives it for the final layout of run head-a680b7e, which is byte for byte that of the release run head-145bb84 of release 1.0, as the mean over seeds 1 to 10, with the standard error of that mean, beside the static offset. It was not run again on the layout of release 1.1, whose static offsets are 0.5 to 8.7 ps larger.

====  =========  ===========  ====================  ===========  ====================
Port  Direction  SS static    SS netlist            FF static    FF netlist
                 (ps)         (ps)                  (ps)         (ps)
====  =========  ===========  ====================  ===========  ====================
A     ingress    +90.6        +86.7 +/- 8.1         +43.0        +36.0 +/- 4.3
A     egress     +99.7        +99.9 +/- 0.1         +46.7        +46.7 +/- 0.1
B     ingress    +91.6        +98.0 +/- 6.9         +44.2        +51.3 +/- 5.1
B     egress     +100.6       +100.0 +/- 0.1        +47.4        +46.7 +/- 0.1
I     ingress    +88.4        +86.0 +/- 5.9         +42.7        +49.0 +/- 2.9
I     egress     +99.2        +100.0 +/- 0.1        +46.3        +46.7 +/- 0.1
====  =========  ===========  ====================  ===========  ====================

The egress offsets agree within 0.8 ps at both corners. Part of that difference is the bench's reference plane, which in this run lies at the mean transmit arrival and not at the output registers. The ingress figures scatter from seed to seed because the ingress time is rounded to the nanosecond and a run has about 300 frames. A shift of d ns then changes the rounding of about 300 x d frames, which gives a spread of about 20 ps at SS and 13 ps at FF in a single run. The ingress figures differ from the static offsets by 2.4 to 7.1 ps in either direction, at most 2.2 standard errors (port I at FF), so no ingress error beyond the simulation's own spread was found. The RTL's own calibration values move by up to 0.06 ns between seeds for the same reason, which is well inside the 0.5 ns allowed for the mean error.

Scan
----

The block has 8 mux-D scan chains of ASAP7 SDFH flip-flops. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and each chain stays in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Clock
     - Length
   * - 0, 1, 2
     - core_clk
     - 7,195 each
   * - 3
     - cfg_clk
     - 232
   * - 4, 5, 6
     - rx_clk_a, rx_clk_b, rx_clk_i
     - 771 each
   * - 7
     - tx_clk
     - 767

The lengths come from the stitched netlist of the release run head-6e72215 (24,897 flip-flops, the 52 spare flip-flops off the chains), and the project's scan shift simulation of that run shifted a pattern through every chain. Chains 0 to 2 and 4 to 7 hold an odd number of inversions between ``scan_in`` and ``scan_out``, so a shifted pattern leaves them inverted, and the tester must expect that.

The two flip-flops of IRQ_STATUS[4] and IRQ_ENABLE[4] that release 1.2 adds are spare cells, not scan flip-flops, and are not on any chain. They take a new value in every shift cycle, so a full-scan pattern finds them unknown at capture. That costs the stuck-at faults of the 16 cells of the change (50 pins, 100 faults), and it masks two places that they feed: the bit 2 and 3 factor of the ``irq`` register (5 pins) and the read multiplexer of read_value[4], whose 33 cells feed nothing else (257 pins). Together these are about 620 of about 1.12 million stuck-at faults, or 0.06%. The figure is a count of cells and pins in the netlist of release 1.1, not the result of pattern generation, which the project does not run.

For test, ``scan_mode`` is held at 1. It holds every synchronized reset released, so the reset ports have no effect on the logic and the tester sets its state through the chains. ``scan_en`` is 1 during shift, which also turns on every clock gate through its test enable, and 0 during capture. In the functional mode both are held at 0 and ``scan_out`` stays low. Shift and capture run at 5000 ps on every clock with 2.0 ns budgets on the scan ports. The SRAM macros are not on the chains and the block has no memory self-test.

The ``shift`` constraints time ``scan_en`` as a live input. Its input delay is at most 2.0 ns and at least 0 against the mean clock arrival of each chain's clock. Each domain's registers are held to setup and hold against their own clock's delay, and to setup alone against the other clocks' delays. The functional paths are timed as capture paths in the same mode. Inside the block ``scan_en`` drives one root buffer of a four-level tree (specification, Scan), and it reaches all 24,933 enable pins within the window below. The shift models carry ``scan_en``'s setup and hold arcs against every clock, so a top times it from the models.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Arrival at the enable pins after the ``scan_en`` pin
     - Worst slack
   * - SS
     - 252.3 to 429.3 ps
     - setup +2,273.6 ps (clock gate of ``g_port[2].u_rx_buffer`` on rx_clk_i, against cfg_clk's delay)
   * - FF
     - 124.4 to 270.7 ps
     - hold +94.7 ps (``u_pdelay.state[1]`` on core_clk)

The figures come from ``make scan-enable-report`` on the final layout of the release run ``head-433ffa5`` (release 1.1's run ``head-6e72215`` gave +94.6 ps of hold and the same other figures). The top must deliver ``scan_en`` to the pin within the 2.0 ns budget after the mean arrival of every chain's clock at SS, and not before that mean arrival at FF.

Spare cells
-----------

The block holds 52 groups of spare cells for metal-only changes, one in each tile of about 29 x 29 um of the core (specification, Floorplan). Group N is named ``spare_N_0`` to ``spare_N_7``: the tie cell TIELOx1, two INVx2, NAND2x1, NOR2x1, AOI22x1, AO22x1 and DFFHQNx1, in this order from west to east in one row. Every input is on the group's tie net ``spare_N_tie``, every output is open, and the flip-flop is clocked by ``core_clk``. A change cuts an input from the tie net and connects it, and uses the open output. The cells are in the netlist, the DEF and the GDS of the hand-off, so a top that flattens the block keeps them. They are fixed and dont_touch in the block's database, but a top's own repair must be kept off them as well.

Release 1.2 uses 16 of these cells, in groups 36 to 39, for bit 4 of IRQ_STATUS and IRQ_ENABLE (specification, Metal change of release 1.2). Their inputs are on functional nets and their outputs drive them, and the four tie nets keep the inputs that are still free. The free cells are 99 INVx2, 49 NAND2x1, 51 NOR2x1, 50 AOI22x1, 49 AO22x1 and 50 DFFHQNx1.
