wt-0956: own checks on the final layout
=======================================

The working tree at 09:56 UTC, which held commit 23baf9c (the Sync tracker
with identity tags) and the transmit-reset and peer delay fixes of commits
96b624b and 046dd3e, but not yet the pending-index fold of commit 91254a5.
``make own-checks THREADS=4`` rebuilt the flow from synthesis to the final
database in ``build/atoll_tc`` and ran the project's own checks. The GDS was
not rebuilt in this run.

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Synthesis                              119,848 cells, 24,325 registers
Final netlist                          134,908 cells without fill and taps
Detailed route                         0 violations
Setup at SS (core_clk, worst)          +12.5 ps, extracted parasitics
Hold at SS and FF (worst)              +26.0 ps and +6.6 ps (rx_clk_i at FF)
=====================================  ==========================================

Own checks
----------

===================  =============================================  ======
Check                Figure                                         Result
===================  =============================================  ======
Four-state reset     30 control outputs known at every sampled      PASS
                     edge
Scan shift           8 chains, 24,325 flops (core 7,004, 7,004,     PASS
                     7,005; cfg 232; rx 771 each; tx 767)
SLVT share           10.7% of 134,908 cells, limit 35%              PASS
Utilization          56.9% against 54% (cells 20,027 um2, macros    FAIL
                     4,098 um2, core 42,401 um2)
Clock tree at SS     core_clk 225.1 to 272.5 ps, skew 47.5 ps;      PASS
                     core with cfg 47.5 ps; all insertion within
                     350 ps
Clock tree at FF     core_clk 147.0 to 177.6 ps, skew 30.6 ps;      PASS
                     core with cfg 35.6 ps
Gray buses           16 buses, worst delay 158.6 ps, worst skew     PASS
                     56.2 ps, after global placement
===================  =============================================  ======

The utilization check failed because the die is sized at synthesis for 54%,
and the clock trees, timing repair, hold buffers and port buffers added about
15,000 cells (12.6%) by the final database. The outline that is fixed at RTL
freeze must allow for that growth. The clock-tree and Gray-bus reports were
run by hand after the utilization miss stopped the first version of the
target, which now runs every check.

Timing at placement
-------------------

``make corners TIMING_STAGE=4_place`` on this run's detailed placement (ideal
clocks, placement parasitics, SS) gives -101.7 ps on core_clk with 76
endpoints failing (-1.84 ns), against the aim of no worse than -44 ps. The
worst endpoints are the receive path's time conversion
(``g_port[2].u_rx_path.wrap_fraction[24]``, -101.7 ps, and its carry) and
the pending-copy SRAM address of the Sync tracker
(``u_sync_track.u_pending_a.u_macro/addr_in[1]``, -68.4 ps). Repair after the
clock trees closes both (+3.1 ps at SS after the clock-tree stage, +12.5 ps
final), but the RTL paths are still too long for placement alone.
