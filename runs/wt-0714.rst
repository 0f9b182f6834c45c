wt-0714: first clock trees and routes
=====================================

The units as they stood in the working tree at 07:14 UTC, copied aside and run
with ``make BUILD=build/pd/wt-0714 RTL_FILES=...`` through the clock trees,
global and detailed routing, the ECO and the GDS. The Sync tracker was still
the full version, so synthesis gave 141,881 cells (30,523 registers) and the
die came to 275.4 x 183.6 um. Everything ran on 8 threads.

Clock trees
-----------

The first tree was built from RVT buffers (BUFx12, BUFx8, BUFx4). The core
tree reached its 27,188 sinks in 380 to 406 ps at SS, over the 350 ps limit,
and the cfg tree, with 232 sinks, in 119 to 120 ps. The 280 ps between the two
related clocks showed up as hold misses of up to 189 ps on the register
block's paths before repair, and repair added 3,883 hold buffers.

The tree cells were changed to SLVT buffers, and the cts stage now lengthens
the cfg tree at its root with BUFx4 cells until its mean latency is within
10 ps of the core tree's. The SRAM clock pins are taken off the net before the
tree is built and put on the nearest leaf net of the register tree after it.

=========================================  ===============  ===============
Figure (SS, placement parasitics)          RVT tree         SLVT tree
=========================================  ===============  ===============
core_clk latency (ps)                      379.9 to 406.0   229.3 to 249.0
cfg_clk latency (ps)                       118.7 to 120.1   82.2 to 84.2,
                                                            mean 256.0 with
                                                            5 BUFx4 added
rx_clk_a, b, i latency (ps)                284, 180, 167    158, 133, 119
tx_clk latency (ps)                        221              154
Hold buffers added at the cts stage        3,883            2,369
core_clk setup after repair (ps)           -67.1            -56.1
=========================================  ===============  ===============

Routing
-------

Global routing found no overflow: with 25% of every layer held back, three
gcell edges exceeded the reduced capacity by three tracks in all, each with
free tracks left on the layer. Repair on the global-route parasitics took
core_clk from -51.9 ps to +3.8 ps at SS, with 546 buffers and 1,306 more hold
buffers. Detailed routing took 36 s and ended with 3 violations::

    Metal Spacing  net:_031120_ inst:u_sync_track.u_pending_b.u_macro  (110.557, 91.824) on M4
    Metal Spacing  net:_030552_ inst:u_pdelay.g_history[0].u_history.u_macro  (130.385, 30.000) on M4
    Metal Spacing  net:_030580_ inst:u_pdelay.g_history[1].u_history.u_macro  (130.385, 36.000) on M4

All three lie on the shared edge of two abutting macros (the pending tables
at mid-height, the link delay histories in their stack), where a wire to a pin
of one macro runs too close to the obstruction of the other. The floorplan now
leaves two rows (0.54 um) between stacked macros. The ECO's detailed route did
not clear them either.

Timing after routing
--------------------

The first ECO script extracted the parasitics but did not hand them to the
timer, which then timed the routed design without wires and repaired hold on
placement estimates. The ECO and final stages now write the SPEF and read it
back. With the extracted parasitics, timing was met at both corners before the
ECO changed anything:

==========  ===================  ===================  =================
Clock       Setup SS (ps)        Hold SS (ps)         Hold FF (ps)
==========  ===================  ===================  =================
core_clk    +14.5                +24.9                +8.7
cfg_clk     +385.9               +37.3                +10.9
rx_clk_a    +252.7               +43.6                +12.2
rx_clk_b    +248.2               +49.1                +14.0
rx_clk_i    +248.1               +37.8                +11.2
tx_clk      +125.0               +50.6                +14.2
==========  ===================  ===================  =================

From the netlist to the routed database took 7 min 8 s, and the ECO, fill,
extraction and GDS about 4 min more.

Not checked
-----------

This run was not signed off. Its GDS was written only to test the merge
script. The clock tree report was not run on it.
