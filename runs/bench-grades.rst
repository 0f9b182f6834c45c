Bench at both core-clock grades
===============================

The top-level bench now takes every figure that depends on the core clock from the period it is given with
``+period_ns``, so that the 1.125 GHz grade (0.888889 ns) and the planned 1.25 GHz grade (0.8 ns) are each tested at
their own settings. The RTL was not changed. The nominal increment is taken from the core clock rounded to a kHz,
which gives 0x0_E38E_38E4 at 0.888889 ns (1,125,000 kHz) and 0x0_CCCC_CCCD at 0.8 ns. A plain rounding of the
period times 2^32 would give 0x0_E38E_3AC1 for 0.888889 ns, because that period is itself a rounded 8/9 ns.

Each grade has its own compensation table, generated from the calibration run of that grade. The table now states
the period of its calibration run, and the bench fails ``compensation_period`` when a test that programs the table
runs at another period. The format change left both readers of the 1.125 GHz table unchanged in what they print.
``scripts/check_calibration_table.sh`` passed on the calibration logs of runs ``grade_0889`` and ``grade_08``. The
view that ``scripts/compensation_table.py`` builds from the new table is byte-identical to
``views/atoll_tc_compensation.csv``, with layout offset logs rebuilt from that view, since the work tree holds no
layout offset runs.

Runs
----

The two grade runs were made with ``signoff run signoff/atoll_tc.toml --only bench --out build/signoff/grade_0889 -j 4``
and ``signoff run signoff/atoll_tc_1g25.toml --only bench --out build/signoff/grade_08 -j 4``, and the coverage run with
``signoff run signoff/atoll_tc.toml --only bench,coverage --out build/signoff/grade_cov -j 4``. The simulated time is
sign-off's ``rtl_simulation_s`` over all eleven runs. It follows the machine's load, which another sign-off shared
during these runs, and the unchanged bench gave 32.9 s in run ``grade_base`` before this change.

==========  ==========  ==============  =========  ==============  ===================  ================
Run         Core clock  Bench           Line rate  Timestamp       Mean timestamp       Simulation (s)
                                        (%)        error (ns)      error (ns)
==========  ==========  ==============  =========  ==============  ===================  ================
grade_0889  0.888889    19 of 19 items  99.994     0.946           0.042                30.1
grade_08    0.8         18 of 19 items  100        0.837           0.022                21.3
grade_cov   0.888889    19 of 19 items  99.994     0.946           0.042                21.9
==========  ==========  ==============  =========  ==============  ===================  ================

Coverage in run ``grade_cov`` passed with 94.858% of lines (2,601 of 2,742) and 92.308% of branches (1,152 of 1,248),
the same as the 94.86% and 92.31% before the change. At 0.888889 ns the bench programs the values it programmed
before (the same increment, Pdelay intervals and Sync expiries), and ``scripts/check_calibration_table.sh`` confirmed
that the calibration run still gives the committed table.

The one item that fails in run ``grade_08`` is ``+test=time``, and it shows a gap between the RTL and the 1.25 GHz
grade, not a fault of the bench. A block whose core alone was reset restarts with the increment's reset value,
0x0_E38E_38E4, which runs local time 111,111 ppm fast at 0.8 ns. The capture-and-adjust repair of the interface
document (Time) then leaves the block's time off the switch's, and the run fails ``time_adjust`` once,
``ingress_error`` 180 times, ``egress_error`` 84 times and ``time_rate`` after the repair (111,111.111 ppm). The
specification (Limitations) lets the repair restore time only while the switch runs the nominal increment, and at
1.25 GHz the switch runs 0x0_CCCC_CCCD, so the repair cannot work in that grade. A reset value that follows the
grade, or a statement that in the 1.25 GHz grade every block is loaded again after a core reset of one, would settle
it. The failing run stays in.

Checks against bad inputs
-------------------------

``scripts/bench_bad_inputs.sh`` builds the bench once for each compensation table with the simulator (two builds,
through the batch rule of ``tools/sim.mk``) and runs each case. A case passes only when its run ends with BENCH FAIL
and the named check is the only one that failed. All seven cases passed (``build/bench_grade/bad_inputs``), and
again on a clean checkout of commit 47eee6f (7 caught, 0 not, in 8 s).

==========================  =========  ===================================  =======================  ==================================
Check                       Test       Input                                Table                    What the check printed
==========================  =========  ===================================  =======================  ==================================
``compensation_period``     errors     ``+period_ns=0.8``                   1.125 GHz                table measured at 0.888889 ns
``compensation_period``     errors     ``+period_ns=0.888889``              1.25 GHz                 table measured at 0.800000 ns
``time_rate``               time       ``+period_ns=0.8``,                  1.25 GHz                 9,136.889 ns of local time in
                                       ``+increment=0E38E38E4``                                      8,223.200 ns, 111,111.111 ppm
``pdelay_interval_ticks``   errors     ``+period_ns=0.8``,                  1.25 GHz                 1,098,632 ticks give 0.900 s
                                       ``+pdelay_interval=1098632``
``pdelay_interval_ticks``   errors     ``+period_ns=0.888889``,             1.125 GHz                1,220,703 ticks give 1.111 s
                                       ``+pdelay_interval=1220703``
``sync_expiry_ticks``       sync       ``+period_ns=0.8``,                  1.25 GHz                 8 ticks give 6,553.6 ns
                                       ``+sync_expiry=8``
``sync_expiry_ticks``       sync       ``+period_ns=0.888889``,             1.125 GHz                9 ticks give 8,192.0 ns
                                       ``+sync_expiry=9``
==========================  =========  ===================================  =======================  ==================================

The knobs ``+increment``, ``+pdelay_interval`` and ``+sync_expiry`` replace every value of that setting that the bench
programs. ``time_rate`` compares two captures of local time with the simulation time between their core edges, so it
does not rely on the programmed increment. It runs after the load and after the core reset repair in ``+test=time``,
and with the increment trimmed by 100 ppm in ``+test=burst_ppm``, with a bound of 1 ppm. The period of 0.888889 ns is
itself 0.125 ppm off 1.125 GHz, and run ``grade_0889`` measured -0.125 ppm after the load.

Figures that follow the core period
-----------------------------------

A tick is 1,024 core cycles. Each tick count is the number of whole ticks in its time, as the reset values count
1 s and 10 ms at 1.125 GHz, and ``pdelay_interval_ticks`` and ``sync_expiry_ticks`` fail when a programmed count is
not that number.

===========================================  ==========================  ==================================================
Figure                                       Before                      Now
===========================================  ==========================  ==================================================
Nominal increment (bring-up, time model)     0x0_E38E_38E4 fixed         from the clock rounded to a kHz
Increment trimmed by 100 ppm (burst_ppm)     from the fixed value        from the grade's nominal increment
Default Pdelay interval                      1,098,632 ticks             1 s (1,098,632 and 1,220,703 ticks)
Pdelay interval in the pdelay and resets     1 tick                      1 us (1 tick at both grades)
Default Sync expiry                          1 tick                      1 us (1 tick at both grades)
Sync expiry of the sync test                 8 ticks                     8 us (8 and 9 ticks)
Waits for an expiry in the sync test         8 ticks of the period       the programmed ticks of the period
PDELAY_REQ_TX bounds (pdelay)                8 to 20                     from the enabled time over the interval
                                                                         (8 to 19 and 8 to 20)
LINK_DELAY_COUNT bound after a core reset    1 to 4                      requests in the first 3 us, plus one (4 at both)
Watchdogs                                    ns per test                 core cycles, the same ns at 1.125 GHz
Receive reopening phases (release)           0.35 and 0.65 ns            the same fractions of the core cycle
Receive reopening window (release)           0.12 ns                     0.12 ns, widened by 0.04 ns after 64 misses
===========================================  ==========================  ==================================================

These already followed the period and were kept: the pairing model's expiry (ticks times 1,024 core cycles), the wait
for a counted expiry, the transmit latency bound (9 core plus 5 transmit cycles) and its spread (one core plus one
transmit cycle), the word latency bound (3 receive plus 6 core cycles), the line time of a disabled port plus one core
cycle, the core reset a few picoseconds before a core edge, and the half-cycle offsets of the fabric and AXI drivers.
The AXI time-out and the reset and reopening edges are counted in clock cycles. These do not depend on the core period
and were kept: the line-rate bound of 99.5% (bytes on the PCS), the timestamp bounds of 2 ns and 0.5 ns (interface
document), the receive and transmit periods, and fixed waits that exceed a core-cycle bound several times over at both
grades, such as 1,000 ns for 64 probes of three core cycles.

At 0.8 ns a receive cycle is exactly 3.2 core cycles, so with no frequency offset the receive edges meet only five
phases of the core clock, 0.16 ns apart. The reopening window of 0.12 ns could then miss every edge, which hung the
release test until the window was allowed to widen. A sweep of that test at 0.8 ns in the simulator, over windows of 0.17 ns
from 0.0 to 0.7 ns after a core edge and seeds 1 to 3, gave the sixth receive edge at every phase met (0.009 to
0.723 ns), on all three ports.

Not done and weak points
------------------------

* ``+test=time`` fails at 0.8 ns, as described above, so the 1.25 GHz grade does not pass the whole bench.
* ``pdelay_interval_ticks`` and ``sync_expiry_ticks`` compare the programmed tick count with the intended time at the
  bench's period, so they catch a setting that does not suit the grade but measure nothing in the block. The block's
  tick is seen only through the PDELAY_REQ_TX bounds and the expiry waits, whose tolerances are wide. The 1 s default
  interval is never observed in simulation.
* The test figures of the Pdelay interval and the default Sync expiry give one tick at both grades, so a setting of
  the other grade is caught only for the 1 s interval and the sync test's expiry.
* No ``time_rate`` case runs at 0.888889 ns, because a wrong increment there also fails ``time_adjust``, the block
  restarting with the reset value.
* Coverage, mutants and gate-level runs were not made at 0.8 ns. The 1.25 GHz table has only its calibration part,
  since that grade has no layout.
* The local time model starts with the 1.125 GHz figures before the first load. No check reads it before a load.
* The bounds that now follow the period (PDELAY_REQ_TX, LINK_DELAY_COUNT after a core reset, the watchdogs in core
  cycles and the widening reopening window) were not each seen to fail on a bad input. The seven cases above cover the
  four new checks: ``compensation_period``, ``time_rate``, ``pdelay_interval_ticks`` and ``sync_expiry_ticks``.
