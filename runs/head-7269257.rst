head-7269257: first whole sign-off
==================================

The frozen RTL (commit 715d2ba) on the die fixed at 263.25 x 175.5 um (commit
7269257), built from synthesis to the GDS with ``make gds THREADS=8`` and judged
by ``make signoff THREADS=3``, which ran ``signoff run signoff/atoll_tc.toml``
on every check in both modes (3 h 8 min beside other jobs, at most 22 GB). The
sign-off configuration was that of commit 99ce10a, with the feed points at the
M7 and M8 crossings. The bench checks read the testbench while new checks were
being added to it, so their figures are not quoted from this run. The own
checks that ``make signoff`` runs afterwards were stopped, because the flow
files had changed by then and the target began to rebuild the layout.

==============================  ==========================================
Step                            Result
==============================  ==========================================
Synthesis                       120,571 cells, 24,897 registers
Final layout                    135,062 cells without fill and taps,
                                20,189.9 um2, utilization 53.9%
Setup and hold (sign-off)       +35.4 ps and +8.1 ps, worst of all modes and
                                corners
Power, sustained workload       78.5 mW (internal 55.2, switching 11.7,
                                leakage 1.1; clock 12.6; macros 32.6)
Verdict                         SIGNOFF FAIL: 24 checks passed
==============================  ==========================================

Failing items by class
----------------------

Configuration: ``structure`` found 154 inputs that nothing reads, the AXI
byte offset and protection bits and bits 79:32 of the three ``fab_tx_X_ts``
(the seconds, since the residence time uses the nanoseconds). They are now
listed under ``[[allow]]`` with their reasons (commit cd13d1f)::

    fail unread_input: 154 unread inputs not listed under [[allow]] what = "unread_input"

Power grid: ``ir`` read 3.0% on VDD and 3.4% on VSS, both at a link delay
history, against 2%. Run ``wt-1237`` gives the cause and the first fix::

    fail drop/VDD: 3.0104 % (at most 2), 21.1 mV at u_pdelay.g_history[2].u_history.u_macro (131.625, 39.168)
    fail drop/VSS: 3.3521 % (at most 2), 23.5 mV at u_pdelay.g_history[1].u_history.u_macro (131.625, 32.256)

Clock trees: ``clocks`` found 126 of the 24,897 register clock pins over the
60 ps slew limit at TT, in both modes. The leaf buffers are mostly BUFx4f
(SLVT) driving 15 to 24 registers::

    fail slew/func/TT: 79.786 ps (at most 60), g_port[0].u_rx_path.out_word[180]$_DFFE_PP_/CLK; 126 of 24897 pins over

Records: ``record`` has no row for the block yet in ``runs/signoff.csv``.

Function: ``mutants`` stayed open (23 of 30 in the all-modules draw on the
half-written bench; the finished bench catches 24).

Passed
------

lock, size, design, equiv, rtl, crossings, placement, grid, macros, routing
(0 router violations), drc, lvs, parasitics, slack (36 items), corners,
electrical, power, gatesim (20 runs on the synthesized and final netlists),
coverage, exceptions, constrained, sdc and goals. antenna, levels, frozen,
rebuilt and faults had nothing to judge.
