wt-0835: the working tree routed to GDS with timing met
=======================================================

The working tree at 08:35 UTC, on commit f4de853 with the peer delay engine,
the rewriter, the Sync tracker and the formatters newer than that commit,
copied aside and run with ``make gds RTL_FILES=...`` into ``build/atoll_tc``.
Synthesis is flat again, as in ``wt-0748``, and the ECO repairs hold to 0 ps.
The run took 11 min 46 s from synthesis to the GDS on 8 threads. Its layout
was replaced in ``build/atoll_tc`` by that of ``wt-0855``.

Results
-------

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Synthesis                              120,880 cells, 25,397 registers
Floorplan                              die 257.58 x 171.72 um, 2,672 taps
Global placement                       overflow 0.099
Detailed placement                     utilization 56.0%
Clock trees                            2,062 buffers and 2,019 hold buffers
                                       from repair, utilization 57.2%
Global route                           no overflow (17 gcell edges over the
                                       25% reduced capacity, each with free
                                       tracks), 429 buffers and 1,190 hold
                                       buffers, utilization 57.4%
Detailed route                         0 violations, 22 s
ECO                                    9 hold buffers, 0 violations
Final netlist                          135,977 cells without fill and taps,
                                       SLVT 15,244 (11.2%), LVT 17,732
Cell area                              20,471.8 um2, and 4,269.1 um2 of
                                       macros and taps
GDS                                    265 cell layouts from the kit, the three
                                       SRAM masters as LEF abstracts
=====================================  ==========================================

Timing by stage
---------------

Setup is the worst over all clocks at SS, hold the worst over all clocks at
each corner.

=============================  ==========  ==========  =========  ==========
Stage                          Setup (ps)  TNS (ns)    Hold SS    Hold FF
=============================  ==========  ==========  =========  ==========
Clock trees, before repair     -162.3      -97.07      -24.9      -33.1
Clock trees                    -24.2       -1.35       +27.7      +9.4
Global route, before repair    -31.2       -0.51       +18.9      -4.4
Global route                   +2.3        0.0         +27.4      +10.1
Routed, extracted, before ECO  +5.0        0.0         +27.6      +8.7
Final                          +5.0        0.0         +27.6      +8.7
=============================  ==========  ==========  =========  ==========

Final slack per clock (ps), extracted parasitics:

==========  ==========  ==========  ==========  ==========
Clock       Setup SS    Setup FF    Hold SS     Hold FF
==========  ==========  ==========  ==========  ==========
core_clk    +5.0        +174.3      +27.6       +8.7
cfg_clk     +414.9      +588.2      +31.5       +10.3
rx_clk_a    +250.4      +330.7      +46.6       +11.0
rx_clk_b    +252.0      +331.8      +46.5       +11.0
rx_clk_i    +255.4      +332.9      +44.7       +10.2
tx_clk      +158.8      +321.2      +54.8       +16.5
==========  ==========  ==========  ==========  ==========

Before repair after the clock trees, the worst core paths were in the Sync
tracker's statistics and the register block. After repair at global route the
tightest endpoints were ``u_config.response_data[26]`` (from
``u_config.exec_register[5]``, +2.3 ps), ``g_port[0].u_rewriter.cf_new[62]``
(+2.9 ps) and ``u_sync_track.g_stats[1].square_product`` (+2.9 ps).

The cfg tree got 6 BUFx4 cells at its root, which put its mean latency at
266.8 ps against 247.5 ps for the core tree at the clock tree stage.

Sign-off timing
---------------

``signoff run signoff/atoll_tc.toml --only slack,electrical --out build/pd/slack``
on this layout took 30 min 10 s, most of it beside the next flow run on the
same cores::

    PASS  slack        36 of 36 items passed, 1807 s
    figures: period_ns=0.88889 setup_slack_ns=0.008244 hold_slack_ns=0.008796
    FAIL  electrical   12 of 13 items passed, 1803 s
          fail port_buffers: 9 ports meet logic with no buffer or pad between: fab_tx_i_last,
               scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 4 more

Sign-off's worst setup slack (8.2 ps) and hold slack (8.8 ps) over both modes
and all corners lie within 3.2 ps and 0.1 ps of the flow's own figures. The
paths into the SRAMs rest on their typical views and are estimates.

The scan outputs have no buffer because the port buffering of detailed
placement leaves out outputs that the case analysis holds constant, and
``fab_tx_i_last`` lost its buffer in a later repair. The ECO stage now puts a
buffer on every port whose net meets logic directly.
