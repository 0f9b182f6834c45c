wt-0748: the working tree routed to GDS
=======================================

The units as they stood in the working tree at 07:48 UTC, copied aside and run
with ``make gds RTL_FILES=...`` into ``build/atoll_tc``, the folder that
sign-off reads. The rewriter and the transmit grid were newer than the
committed tree, and the Sync tracker was the full version. The floorplan
leaves two rows between stacked macros, which cleared the three routing
violations of ``wt-0714``. Every stage ran on 8 threads, and the whole run
from synthesis to the GDS took 14 min 54 s.

Results
-------

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Synthesis                              142,630 cells, 30,450 registers
Floorplan                              die 275.4 x 183.6 um, 3,075 taps
Detailed placement                     utilization 56.0%
Clock trees                            utilization 57.0%, 2,231 buffers and
                                       1,957 hold buffers from repair
Global route                           no overflow (five gcell edges over the
                                       25% reduced capacity, with free tracks)
Repair at global route                 524 buffers, 1,513 hold buffers,
                                       utilization 57.3%
Detailed route                         0 violations, 36 s
ECO                                    0 violations after its route, 2,294 hold
                                       buffers, utilization 57.7%
Final netlist                          162,679 cells without fill and taps,
                                       SLVT 11,019 (6.8%), LVT 18,161
GDS                                    263 cell layouts from the kit, the three
                                       SRAM masters as LEF abstracts
=====================================  ==========================================

Timing by stage
---------------

Setup is the worst over all clocks at SS. Hold is the worst over all clocks at
each corner. Before the tree the clocks are ideal. From the clock trees on the
clocks are propagated, and from the ECO on the parasitics are extracted.

=============================  ==========  ==========  =========  ==========
Stage                          Setup (ps)  TNS (ns)    Hold SS    Hold FF
=============================  ==========  ==========  =========  ==========
Clock trees, before repair     -204.5      -103.88     -20.5      -32.2
Clock trees                    -65.3       -14.05      +24.6      +5.1
Global route, before repair    -48.9       -9.07       +13.4      -2.6
Global route                   -16.5       -0.59       +27.7      +10.0
Routed, extracted, before ECO  -4.0        -0.02       +27.7      +8.4
Final                          -3.7        -0.03       +30.5      +12.3
=============================  ==========  ==========  =========  ==========

Final slack per clock (ps):

==========  ==========  ==========  ==========  ==========
Clock       Setup SS    Setup FF    Hold SS     Hold FF
==========  ==========  ==========  ==========  ==========
core_clk    -3.7        +158.2      +30.5       +12.3
cfg_clk     +385.7      +578.1      +39.5       +13.2
rx_clk_a    +244.1      +328.1      +52.3       +16.2
rx_clk_b    +240.9      +326.8      +49.0       +16.4
rx_clk_i    +243.6      +328.0      +54.4       +16.7
tx_clk      +122.1      +326.7      +51.5       +15.5
==========  ==========  ==========  ==========  ==========

The 19 endpoints that miss at SS (TNS -28.6 ps) are all in the rewriter of
port A (``previous_end`` and ``decision_ns``), on paths that start at the
fabric inputs ``fab_tx_a_*``::

    Startpoint: fab_tx_a_last (input port clocked by core_clk)
    Endpoint: g_port[0].u_rewriter.previous_end[3]$_DFFE_PP_
                          440.0  678.1 ^ input external delay
                                  -3.7   slack (VIOLATED)

After the 440 ps input budget the path has about ten levels of slot
arithmetic before ``previous_end``. The Atoll-TC interface (introduction)
registers every fabric port at the boundary, so the fix belongs in the
rewriter: register ``fab_tx_X_valid`` and ``fab_tx_X_last`` before they reach
the slot arithmetic. The same endpoints missed by 16.5 ps at global route.

Clock trees
-----------

``make clock-report CLOCK_STAGE=final`` on the extracted parasitics (latest
rising arrivals at every register and SRAM clock pin):

==========  =======  ==================  ==================
Clock       Sinks    SS (ps)             FF (ps)
==========  =======  ==================  ==================
core_clk    27,145   231.0 to 278.1      153.3 to 187.3
cfg_clk     232      242.8 to 244.9      133.4 to 135.7
rx_clk_a    771      142.0 to 149.0      92.9 to 99.8
rx_clk_b    771      164.9 to 172.8      110.5 to 118.8
rx_clk_i    771      173.4 to 180.7      114.7 to 120.8
tx_clk      767      113.5 to 117.8      70.9 to 74.5
==========  =======  ==================  ==================

Every clock passes the 350 ps insertion limit and the 80 ps skew limit at
both corners. The skew between core_clk and cfg_clk is 47.1 ps at SS and
53.9 ps at FF. Five BUFx4 cells at the root of the cfg tree brought its mean
latency to 247.7 ps against 254.2 ps for the core tree. The seven SRAMs hang
on leaf nets of the register tree, 6.6 to 19.1 um from their drivers.

Findings
--------

The ECO repaired hold to the 10 ps margin of the earlier stages, although the
worst hold slack on the extracted wires was already +8.4 ps, and added 2,294
hold buffers to the routed design for it. The ECO now repairs only real
misses (``ECO_HOLD_SLACK_MARGIN`` of 0), which in run ``wt-0815`` took 10 hold
buffers.

Crossings
---------

``signoff run signoff/atoll_tc.toml --only crossings --out build/pd/crossings``
on this layout took 8 min 44 s and failed 2 of its 11 items::

    fail other/core_rst_n: core_rst_n, cfg_rst_n, rx_rst_a_n, rx_rst_b_n, rx_rst_i_n and 1 more:
         matches no crossing that an earlier entry has not taken
    fail reset/core_rst_n: core_rst_n to g_port[0].u_rewriter.abort_limit[0]: stage 1 of 2
         (g_port[0].u_rewriter.abort_limit[0]) must feed one flip-flop of its own clock and nothing else, ...
         and 5774 more
    note: mode shift only shifts scan chains, and was not searched

Every Gray pointer, time copy, clearing flag, drop toggle and the transmit
grid's toggle passed as a synchroniser, and the buffer entries and the grid's
reference bundle passed as qualified. The entry for the resets in shift
matched nothing, because that mode is not searched, and was removed.

The raw ``core_rst_n`` reached 5,801 core registers (the configuration
counters, the parsers' fields, the peer delay engine, the Sync tracker and the
time base). Synthesis had merged the ``scan_mode`` bypass of the reset
synchronizers into the logic behind them, so that in the netlist the raw reset
enters gates such as an OA222 whose other inputs do not block it when
``scan_mode`` is held at 0. The timer agrees: ``report_checks -from core_rst_n``
finds a path to ``u_config.port_counter[0]`` through that gate. Keeping
``atoll_reset_sync`` as a module of its own in synthesis did not cure it (run
``wt-0815``).

Not checked
-----------

No full sign-off was run on this layout. Shift-mode timing, power, IR drop and the GDS
against the kit's rules were not run. The SRAM timing rests on the typical
views, so every figure at an SRAM pin is an estimate.
