wt-0542: every unit with logic, through detailed placement
==========================================================

The units as they stood in the working tree at 05:42 UTC, copied aside and run
through ``make ci-flow`` and then ``make place timing check-floorplan
CHECK_STAGE=4_place``. All seven SRAMs, every elastic buffer and every time copy
are in the netlist.

Results
-------

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Synthesis                              160,458 cells, 35,905 registers, 27,268 um2
                                       with macros, 44 s
Floorplan                              die 292.41 x 194.94 um, all 7 macros placed,
                                       both supply nets connected
Global placement                       overflow 0.099, utilization 53.9%
Scan chains                            core 10,657, 10,657 and 10,658 flops, cfg 232,
                                       each receive clock 949, tx 854
Flow checks                            0 failures
Floorplan and scan check               0 failures after global and after detailed
                                       placement
Gray buses                             16 of 16 pass, longest 146.7 ps
                                       (``u_tx_time_copy``), widest skew 46.2 ps
Equivalence                            equivalent, about 2 min
Early sign-off                         SIGNOFF PARTIAL: lock, placement,
                                       exceptions, constrained and sdc pass, 16 min
Detailed placement                     utilization 56.1%, 1,552 port buffers
Setup at SS                            WNS -507.5 ps, TNS -869.2 ns
Hold at SS                             +9.5 ps (ideal clocks)
=====================================  ==========================================

Worst setup path of each clock after detailed placement:

========  ==========================================================  =========
Clock     Endpoint                                                    Slack (ps)
========  ==========================================================  =========
core_clk  ``u_sync_track.g_stats[1].m1_saturate``                     -507.5
core_clk  ``g_port[2].u_rx_path.u_parser.vlan_count[1]`` (crossing)   -134.9
cfg_clk   ``u_axi.core_ready_seen``                                   +451.5
rx_clk_a  ``g_rx_copy[0].u_time_copy.u_sync.stage[1]`` (Gray bus)     +269.3
rx_clk_b  ``g_rx_copy[1].u_time_copy.u_sync.stage[0]`` (Gray bus)     +267.9
rx_clk_i  ``g_rx_copy[2].u_time_copy.u_sync.stage[2]`` (Gray bus)     +266.8
tx_clk    ``g_port[0].u_tx_format.pcs_ctrl[7]`` (crossing)            +114.5
========  ==========================================================  =========

Diagnosis
---------

The netlist is 3.3 times the planned 50,000 cells (``cells.rst``), so the die
that holds it at 54% is 292 x 195 um instead of 187 x 124 um.

The worst core path is the statistics update of the Sync tracker, which
synthesis had already reported 565 ps short. It is the read-modify-write loop
through the statistics SRAM that the specification lists as a risk, and only a
change of its pipeline can close it.

The second core miss is a crossing. The receive path feeds the word that the
elastic buffer selects, whose storage is clocked by the receive clock, straight
into the parser, so the crossing bound of 800 ps covers the parser's logic too.
Registering the buffer's read data in the core before the parser takes that
logic off the crossing. The transmit formatter does the same with its buffer
and keeps 114.5 ps.

Fixes in the flow
-----------------

* The first floorplan of this tree stopped: a macro that ``place_macro`` had
  snapped past the core edge could not be moved again while it was locked. The
  floorplan now unlocks it before each retry.
* The floorplan check failed after detailed placement on ``scan_out[0]`` and
  ``scan_out[1]`` (not gated by ``scan_mode``), because repair had put an
  inverter pair on ``scan_mode``. The check now traces through buffers and an
  even number of inverters.

Not checked
-----------

No clock tree, routing, parasitic extraction, FF corner or shift-mode timing
was run. Hold is with ideal clocks. The crossings check of sign-off was not part
of this run.
