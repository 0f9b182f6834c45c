head-d1ca1e0: the committed tree through detailed placement
===========================================================

``make ci-flow`` and then ``make place timing cell-count`` and ``make
check-floorplan CHECK_STAGE=4_place`` on commit d1ca1e0. The receive path, the
parser, the front ends, the formatters, the rewriters, the peer delay engine
and the transmit grid have logic, and the elastic buffers are 6 entries deep.
The Sync tracker is still a stub, so its four SRAMs are missing and only the
three link delay histories are placed.

Results
-------

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Synthesis                              101,754 cells, 22,779 registers, 15,078 um2
                                       with macros
Floorplan                              die 219.51 x 146.34 um for 16,776.5 um2 of
                                       cells (scan flops counted) and macros
Global placement                       overflow 0.099, utilization 53.9%
Scan chains                            core 3 x 6,460 flops, cfg 232, each receive
                                       clock 771, tx 854
Flow checks                            0 failures
Floorplan and scan check               0 failures, the statistics and pending
                                       SRAMs not checked (not in the netlist)
Gray buses                             16 of 16 pass, longest 126.1 ps
                                       (``u_tx_time_copy``)
Equivalence                            equivalent
Early sign-off                         SIGNOFF PARTIAL: lock, placement,
                                       exceptions, constrained and sdc pass
``make ci-flow``                       11 min 8 s in all, 9 min of it the early
                                       sign-off
Detailed placement                     utilization 55.9%
Setup at SS                            WNS -54.5 ps, TNS -7.56 ns
Hold at SS                             +9.5 ps (ideal clocks)
SLVT share                             7,657 of 113,138 cells (6.8%)
=====================================  ==========================================

Worst setup path of each clock after detailed placement:

========  ==========================================================  =========
Clock     Endpoint                                                    Slack (ps)
========  ==========================================================  =========
core_clk  ``g_port[1].u_rewriter.previous_end[3]``                    -54.5
core_clk  ``g_port[0].u_rx_path.u_parser.vlan_count[1]`` (crossing)   +44.9
cfg_clk   ``axi_arready`` (output)                                    +430.0
rx_clk_a  ``g_rx_copy[0].u_time_copy.u_sync.stage[13]`` (Gray bus)    +263.6
rx_clk_b  ``g_rx_copy[1].u_time_copy.u_sync.stage[10]`` (Gray bus)    +264.2
rx_clk_i  ``g_rx_copy[2].u_time_copy.u_sync.stage[6]`` (Gray bus)     +261.1
tx_clk    ``g_port[0].u_tx_format.pcs_data[44]`` (crossing)           +183.0
========  ==========================================================  =========

Diagnosis
---------

The setup misses are in the rewriters, whose slot arithmetic (``previous_end``)
is 54.5 ps short at SS before any timing repair. The flow has no repair step
for setup yet. The crossing from the receive buffers through the parser, which
missed by 134.9 ps in ``wt-0542``, now meets the 800 ps bound with 44.9 ps.

Without the Sync tracker the netlist is 2.0 times the planned 50,000 cells. In
``wt-0542`` the tracker alone had 46,860 cells.

Not checked
-----------

No clock tree, timing repair, routing, parasitic extraction, FF corner or
shift-mode timing was run. Hold is with ideal clocks.
