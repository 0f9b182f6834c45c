wt-0815: the reset synchronizers kept apart in synthesis
========================================================

The working tree at 08:15 UTC (commit 976ede8 with a Sync tracker that was
being cut down in the working tree), run with ``make gds RTL_FILES=...`` into
``build/atoll_tc``. Synthesis kept ``atoll_reset_sync`` as a module with the
ports of its text, to keep its ``scan_mode`` bypass out of the logic behind it
after the crossings check of ``wt-0748`` failed. The ECO repaired hold to 0 ps
instead of 10 ps. The run took about 20 minutes from synthesis to the GDS.

Results
-------

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Synthesis                              116,889 cells, 24,921 registers
Floorplan                              die 254.772 x 169.83 um, 2,637 taps
Clock trees                            core_clk 217.5 to 228.5 ps, cfg_clk
                                       232.5 ps mean with 5 buffers at its root
Global route                           no overflow (13 gcell edges over the
                                       reduced capacity, with free tracks)
Detailed route                         0 violations, 27 s
ECO                                    10 hold buffers, 0 violations after
                                       its route
=====================================  ==========================================

==============================  ==========  ============  =========  =========
Stage                           Setup (ps)  TNS (ns)      Hold SS    Hold FF
==============================  ==========  ============  =========  =========
Clock trees, before repair      -433.1      -506.93       -24.3      -33.1
Clock trees                     -367.5      -108.85       +17.4      +4.8
Global route                    -367.4      -85.54        +27.4      +8.1
Final                           -367.0      -68.31        +27.3      +8.3
==============================  ==========  ============  =========  =========

Two kinds of misses remain at SS. The cfg_clk misses (-367.0 ps, five
endpoints) are all paths from ``cfg_rst_n`` through the reset synchronizer's
bypass to ``axi_awready``, ``axi_arready`` and ``axi_wready``, which the
``set_max_delay`` of the raw resets bounds and the AXI output budget leaves
no room for. The core_clk misses (-169.6 ps, 1,552 endpoints, -66.5 ns) are
in the Sync tracker and one rewriter:

=====================================================  ==========================
Endpoint                                               Slack at SS (ps)
=====================================================  ==========================
``u_sync_track.g_stats[0].m1_nanoseconds[31]``         -169.6 (final)
``u_sync_track.g_stats[1].m1_nanoseconds[31]``         -159.0 (final)
``u_sync_track.query_queue[2][34]``                    -158.7 (final)
``g_port[2].u_rewriter.residence_low[22]``             -174.9 (after the clock trees)
=====================================================  ==========================

The worst path starts at ``u_sync_track.g_stats[0].m0_origin_ns[0]`` and is a
chain of about 25 full adders (FAx1) into ``m1_nanoseconds``, one ripple adder
in one cycle. The start points of the other endpoints were not reported.

Crossings
---------

``signoff run signoff/atoll_tc.toml --only crossings --out build/pd/crossings-0815``
took 6 min 22 s and failed the reset entry, now for every reset::

    fail reset/core_rst_n: cfg_rst_n to u_axi.axi_bresp[0]: stage 1 of 2 (u_axi.axi_bresp[0]) must feed
         one flip-flop of its own clock and nothing else, ... and 12628 more

Kept apart, each bypass became one AO222 gate with ``scan_mode`` on one input
of an AND term. Holding ``scan_mode`` at 0 makes that term 0 but not the
gate's output constant, so neither the check nor the timer sees the raw reset
blocked, and the bypass now reaches every register behind every
synchronizer. Synthesis was set back to the flat form of ``wt-0748``, and the
reset crossing stays open (see the open items in the record of the next run).

Not checked
-----------

No clock tree report, picture or sign-off beyond the crossings was made from
this run, whose layout was replaced by the next one.
