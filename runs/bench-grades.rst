Bench at both core-clock grades
===============================

The top-level bench takes every figure that depends on the core clock from the period it is given with
``+period_ns``, so that the 1.125 GHz grade (0.888889 ns) and the 1.25 GHz grade (0.8 ns) are each tested at
their own settings. The nominal increment is taken from the core clock rounded to a kHz, which gives
0x0_E38E_38E4 at 0.888889 ns (1,125,000 kHz) and 0x0_CCCC_CCCD at 0.8 ns. A plain rounding of the period times
2^32 would give 0x0_E38E_3AC1 for 0.888889 ns, because that period is itself a rounded 8/9 ns. Each grade has its
own compensation table, which states the period of its calibration run, and the bench fails
``compensation_period`` when a test that programs the table runs at another period.

Reset values of the grade
-------------------------

The RTL now takes its grade from its file list. The design description of 1.125 GHz names the grade file with
the reset values 0x0_E38E_38E4, 1,098,632 and 10,986 for the increment, PDELAY_INTERVAL and SYNC_EXPIRY, and that
of 1.25 GHz names the one with 0x0_CCCC_CCCD, 1,220,703 and 12,207. The bench still reads nothing of the grade
from the RTL. It derives the expected reset values from ``+period_ns``, the increment as the nominal increment of
the period and the two tick counts as the whole ticks of 1,024 core cycles in 1 s and in 10 ms. The fixed
1.125 GHz reset increment of the model is gone. The ``+increment`` knob still replaces only the programmed
increment, never the expected reset value.

Two checks read the reset values. ``reset_increment`` compares INCREMENT and ACTIVE_INCREMENT with the grade's
increment, and ``reset_ticks`` compares PDELAY_INTERVAL and SYNC_EXPIRY with the grade's tick counts. Both run
after every core reset of the block alone (the time test, the resets test twice, the sync test and the release
test). ``reset_increment`` also runs after the reset of every domain at the start of the errors test. Neither
runs after the bring-up reset of the other tests, because four more register reads there move the traffic of the
workload and calibration runs. An earlier pass of run b22_0889 with the reads in the bring-up changed the
calibration's ingress entries from (-821, -309, 403) to (-2,901, -1,359, 459) and the workload's worst and mean
timestamp errors from 0.946 and 0.042 ns to 0.920 and 0.035 ns, so ``scripts/check_calibration_table.sh`` would no
longer have found the committed table in the calibration run.

A run without ``+period_ns`` now fails ``period`` at once. It used to take 0.888889 ns, and on the 1.25 GHz RTL
the calibration run, which reads neither the table nor the reset values, would then have passed.

The resets test no longer covered two branches of the Sync tracker (the negative offset of the square and the
saturated 24-bit minimum), which a single Sync of its random traffic had reached by chance before the reads moved
its timing. The sync test now sends its last pair 10 ms before their origin time, and the model saturates the
minimum and the maximum at 24 bits as the entry does. Without that saturation in the model the sync test fails
``statistics`` on both paths (minimum -8,388,608 against -9,999,999.9), so the new pair is checked and not only
covered.

Runs
----

The three runs are ``signoff run signoff/atoll_tc.toml --only bench --out build/signoff/b22_0889 -j 4``,
``signoff run signoff/atoll_tc_1g25.toml --only bench --out build/signoff/b22_08 -j 4`` and
``signoff run signoff/atoll_tc.toml --only bench,coverage --out build/signoff/b22_cov -j 4``. The runs before
this change are grade_0889, grade_08 and grade_cov. The simulated time is sign-off's ``rtl_simulation_s`` over
the eleven runs of each. It follows the machine's load, and a timing sign-off of another configuration ran beside
b22_0889 and the first pass of b22_08. Earlier passes of those two runs on a quieter machine, with a bench that
differed only in the sync test's last pair and in how it treats a missing period, gave 19.9 s and 24.0 s.

==========  ==========  ==============  =========  ==============  ===================  ================
Run         Core clock  Bench           Line rate  Timestamp       Mean timestamp       Simulation (s)
                                        (%)        error (ns)      error (ns)
==========  ==========  ==============  =========  ==============  ===================  ================
grade_0889  0.888889    19 of 19 items  99.994     0.946           0.042                30.1
b22_0889    0.888889    19 of 19 items  99.994     0.946           0.042                34.7
grade_08    0.8         18 of 19 items  100        0.837           0.022                21.3
b22_08      0.8         19 of 19 items  100        0.837           0.022                29.0
grade_cov   0.888889    19 of 19 items  99.994     0.946           0.042                21.9
b22_cov     0.888889    19 of 19 items  99.994     0.946           0.042                19.9
m10_0889    0.888889    19 of 19 items  99.994     0.946           0.042                28.3
m10_08      0.8         19 of 19 items  100        0.837           0.022                35.1
m10_cov     0.888889    19 of 19 items  99.994     0.946           0.042                23.3
==========  ==========  ==============  =========  ==============  ===================  ================

At 0.888889 ns the bench programs the values it programmed before, and the figures are the same to the last
digit. ``scripts/check_calibration_table.sh`` finds each committed table in the calibration run of its grade
(b22_0889 and b22_08). In run b22_08 all eleven runs end with BENCH PASS, the time test among them.

.. code-block:: text

   test time, core period 0.800000 ns
   note 0.000 ns: reset values expected: increment 0cccccccd, Pdelay interval 1220703 and Sync expiry 12207 ticks
   time rate after the repair: local time advanced 9237.600 ns in 9237.600 ns, 0.000 ppm against 0.0 ppm meant
   BENCH PASS

The first pass of run b22_08 failed on the one item that is not a run. ``signoff/pending`` still held the row
``atoll_tc_1g25:bench:run/test=time`` for the time test that used to fail, and sign-off fails a pending row under
which nothing fails. That pass took 37.7 s of simulation.

.. code-block:: text

   FAIL  bench        19 of 20 items passed, 243 s
           fail pending/run/test=time: nothing fails under the pending row atoll_tc_1g25:bench:run/test=time: remove the row

The row has since been taken out of ``signoff/pending``, and the repeated run b22_08 in the table passed.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 286 s
   figures: bench_line_rate_pct=100 bench_ts_error_ns=0.837 bench_ts_mean_error_ns=0.022

Coverage in run b22_cov passed with 94.858% of lines (2,601 of 2,742) and 92.308% of branches (1,152 of 1,248),
the same as in run grade_cov. An earlier pass without the sync test's new pair gave 94.785% and 92.147%, and the
two Sync tracker lines named above made the difference.

Figures that follow the core period
-----------------------------------

Every constant of the bench and the model that could be tied to the 1.125 GHz grade was looked up again. Places
are lines of ``tb/atoll_tc_tb.sv`` unless the model (``tb/atoll_model_pkg.sv``) is named.

======================================================  ================  ===========  ==============================================
Constant                                                Place             Verdict      Reason
======================================================  ================  ===========  ==============================================
Reset increment 0x0_E38E_38E4 of the model              model 68 (gone)   follows      the expected reset value is the nominal
                                                                                       increment of the period (3926)
Reset PDELAY_INTERVAL 1,098,632 and SYNC_EXPIRY 10,986  26, 27, 3927      follows      whole ticks of 1 s and 10 ms at the period
Default core period 0.888889 ns                         3916 (gone)       follows      no default, a run without ``+period_ns``
                                                                                       fails ``period``
Local time model's first period and increment           model 669, 670    follows      taken from the period when the model is made
Nominal increment of bring-up and time model            model 72          follows      the clock rounded to a kHz
Programmed times of 1 s, 1 us, 1 us and 8 us            20 to 23          follows      converted to whole ticks at the period
Increment trimmed by 100 ppm                            1923              follows      from the nominal increment
Watchdogs of 1,125 to 562,500                           3959 to 4060      follows      core cycles, the same ns as before at
                                                                                       1.125 GHz
AXI time-out of 4,000                                   14                follows      cfg cycles
Reset and reopening edges 3, 6, 4 and 67                361, 3584 to 86   follows      clock edges
Transmit latency, 9 core plus 5 transmit cycles         778               follows      cycles (20.8 ns and 20.0 ns)
Transmit latency spread, one core plus one transmit     1894              follows      cycles
Word latency, 3 receive plus 6 core cycles              963               follows      cycles (13.01 ns and 12.48 ns)
Disabled port, line time plus one core cycle            3202              follows      cycles
PDELAY_REQ_TX bound                                     2987              follows      enabled time over the interval in ticks
LINK_DELAY_COUNT bound after a core reset               2649              follows      requests of the first 3 us in ticks
Sync expiry waits                                       1350, 3321, 3403  follows      programmed ticks of the period
Reopening phases 0.35 and 0.65 ns                       3614              follows      0.39375 and 0.73125 core cycles
Reopening window 0.12 ns, widened by 0.04 ns            3626              follows      now 0.135 and 0.045 core cycles, with a
                                                                                       limit of 256 edges
Core reset 4 to 6 ns after an indirect read starts      2476              follows      now 4.5 to 6.75 core cycles
Receive hold of 70,000 core cycles                      2072              follows      core cycles
Core reset 5 ps before a core edge                      2505              follows      one period less 5 ps
Compensation tables                                     tests/cases       follows      one per grade, named by the design
                                                                                       description, ``compensation_period``
Receive and transmit period 2.56 ns                     11                independent  link clocks of 390.625 MHz (comment)
Timestamp bounds 2 ns and 0.5 ns                        12, 13            independent  interface document (comment)
Rate bound of 1 ppm                                     30                independent  a ratio, with its comment
Line rate bound 99.5%, 0.32 ns per byte                 1870              independent  bytes on the PCS
Lane-4 offset 1.28 ns                                   model 156         independent  half a receive cycle
Reset 0.3 ns after a cfg edge                           3693, 3701        independent  before the next core edge at either grade
                                                                                       (comment)
Wait of 1 us for a full probe                           3461              independent  192 core cycles at most (comment)
Reset widths of 10 to 40 ns, release spread of 3 ns     2368, 1289        independent  many cycles of every clock at either grade
Fixed waits and drain limits in ns                      throughout        independent  line time, not core cycles
======================================================  ================  ===========  ==============================================

At 0.8 ns a receive cycle is exactly 3.2 core cycles, so with no frequency offset the receive edges meet only five
phases of the core clock, 0.16 ns apart. The reopening window starts at 0.108 ns there and widens to 0.144 ns and
0.18 ns, so it always finds an edge. It fails ``reopen_window`` after 256 receive edges, where it spans 0.315
cycles, and the test then goes on from that edge.

Checks against bad inputs
-------------------------

``scripts/bench_bad_inputs.sh`` builds the bench once for each pair of design description and compensation table
(four builds, through the batch rule of ``tools/sim.mk``, three at a time) and runs each case. A case passes only
when its run ends with BENCH FAIL and the named check is the only one that failed. All fourteen cases passed in
the bad-input run ``build/bench22/bad_inputs`` (14 caught, 0 not, in 65 s while a timing sign-off of another
configuration ran beside it).

Every case that runs at 0.8 ns builds the 1.25 GHz RTL, and every case at 0.888889 ns the 1.125 GHz RTL, except
where the RTL of the other grade is the bad input. The time-rate case now runs the burst test with 10 us phases.
In the time test the same knob also fails ``time_adjust`` and both timestamp checks, because the block restarts
from its core reset with the grade's increment while the switch runs the knob's. Two knobs were added, and
neither changes anything when absent. ``+count_bound_period_ns`` gives the bounds of PDELAY_REQ_TX and
LINK_DELAY_COUNT another core period, and those bounds sit in different tests. ``+reopen_skew`` moves both
reopening phases by a share of a core cycle.

===========================  =========  =====================================  =========  =========  ==========================================
Check                        Test       Input                                  RTL        Table      What the check printed
===========================  =========  =====================================  =========  =========  ==========================================
``compensation_period``      errors     ``+period_ns=0.8``                     1.25 GHz   1.125 GHz  table measured at 0.888889 ns
``compensation_period``      errors     ``+period_ns=0.888889``                1.125 GHz  1.25 GHz   table measured at 0.800000 ns
``time_rate``                burst_ppm  ``+period_ns=0.8``,                    1.25 GHz   1.25 GHz   11,313.131 ns of local time in
                                        ``+increment=0E38E38E4``,                                    10,180.800 ns, 111,222.222 ppm against 100
                                        ``+burst_ns=10000``
``pdelay_interval_ticks``    errors     ``+period_ns=0.8``,                    1.25 GHz   1.25 GHz   1,098,632 ticks give 0.900 s
                                        ``+pdelay_interval=1098632``
``pdelay_interval_ticks``    errors     ``+period_ns=0.888889``,               1.125 GHz  1.125 GHz  1,220,703 ticks give 1.111 s
                                        ``+pdelay_interval=1220703``
``sync_expiry_ticks``        sync       ``+period_ns=0.8``,                    1.25 GHz   1.25 GHz   8 ticks give 6,553.6 ns
                                        ``+sync_expiry=8``
``sync_expiry_ticks``        sync       ``+period_ns=0.888889``,               1.125 GHz  1.125 GHz  9 ticks give 8,192.0 ns
                                        ``+sync_expiry=9``
``reset_increment``          errors     ``+period_ns=0.8``                     1.125 GHz  1.25 GHz   INCREMENT and ACTIVE_INCREMENT
                                                                                                     0x0_E38E_38E4, expected 0x0_CCCC_CCCD
``period``                   errors     no ``+period_ns``                      1.125 GHz  1.125 GHz  no +period_ns
``reset_ticks``              release    ``+period_ns=0.8000002``               1.25 GHz   1.25 GHz   1,220,703 and 12,207, expected 1,220,702
                                                                                                     and 12,207
``pdelay_counters``          pdelay     ``+period_ns=0.8``,                    1.25 GHz   1.25 GHz   PDELAY_REQ_TX 11 in 15,510 ns, 3 to 9
                                        ``+count_bound_period_ns=2.0``                               expected
``first_link_delay``         resets     ``+period_ns=0.888889``,               1.125 GHz  1.125 GHz  LINK_DELAY_COUNT 3, 1 to 2 expected
                                        ``+count_bound_period_ns=2.0``
``watchdog``                 burst_ppm  ``+period_ns=0.888889``,               1.125 GHz  1.125 GHz  still running after 500,000 ns
                                        ``+burst_ns=160000``                                         (562,500 core cycles)
``reopen_window``            release    ``+period_ns=0.8``,                    1.25 GHz   1.25 GHz   none of 256 receive edges 0.875 to
                                        ``+reopen_skew=0.7``                                         1.127 ns after a core edge
===========================  =========  =====================================  =========  =========  ==========================================

The RTL of the other grade fails both reset checks at once, so ``reset_ticks`` is shown on a period 0.25 ppm
longer than 0.8 ns. That period keeps the 1.25 GHz increment, which holds up to 0.8000003 ns, but 1 s then holds
only 1,220,702 whole ticks. The reset-increment case runs the errors test, which reads no tick count.

Frames that find the receive buffer full
----------------------------------------

In run g08_func the mutants check at 0.8 ns caught 22 of 30 mutants. Its survivor 10 was the only one beyond the
seven of the 1.125 GHz grade. That mutant inverts bit 1 of the free-entry count in the start decision of port A's
receive front end (``wr_free >= 2``), so a full buffer reads as two free entries and one free entry as three.
The back-pressure test already fills that buffer. It holds ``fab_rx_a_ready`` low for 70,000 core cycles in a
stream of 2,700 minimum frames, so more than 2,000 frame starts find no room. The mutant takes those starts, and
their frames are then neither delivered nor counted. The test only demanded that some frame be dropped or cut,
and the single frame that the mutant cut by overflow met that.

The test now reads RX_FRAMES and RX_DROPPED of port A before the stream and fails ``rx_dropped`` unless together
they grew by the 2,700 frames sent. The Atoll-TC interface gives this in its Receive rules, where every frame is
delivered (error-marked ones included in RX_FRAMES) or dropped whole and counted in RX_DROPPED. The test sends
the same frames, two register reads later, and no other test changes.

The runs are ``signoff run signoff/atoll_tc.toml --only bench --out build/signoff/m10_0889 -j 4``, the same with
``signoff/atoll_tc_1g25.toml`` and ``m10_08``, ``signoff run signoff/atoll_tc_1g25.toml --only mutants --out
build/signoff/m10_mut08 -j 6`` and ``signoff run signoff/atoll_tc.toml --only bench,coverage --out
build/signoff/m10_cov -j 4``. All eleven runs pass at both grades, with the workload's figures of the Runs table
unchanged, and ``scripts/check_calibration_table.sh`` finds each committed table in the calibration run of its
grade (m10_0889 and m10_08). Runs m10_0889 and m10_08 ran side by side on a machine with a load of about eight,
and the burst test alone took 18.1 s of the 35.1 s of m10_08. Coverage in run m10_cov passed with 94.967% of lines
(2,604 of 2,742) and 92.388% of branches (1,153 of 1,248), against 94.858% and 92.308% in run b22_cov at the same
grade and 95.113% and 92.388% in run g08_func at 0.8 ns.

===========  ==========  ======  ============  ============  ===========  =========================================
Run          Core clock  Mutant  RX_FRAMES     RX_DROPPED    RX_OVERFLOW  Verdict of the back-pressure run
                                 grew by       grew by
===========  ==========  ======  ============  ============  ===========  =========================================
m10_0889     0.888889    none    385           2,315         0            BENCH PASS
m10_08       0.8         none    617           2,083         0            BENCH PASS
m10_mut08    0.8         10      618           0             1            BENCH FAIL, ``rx_dropped`` only
m10_mut0889  0.888889    10      386           0             1            BENCH FAIL, ``rx_dropped`` only
===========  ==========  ======  ============  ============  ===========  =========================================

Run m10_mut08 caught 23 of 30 mutants at 0.8 ns, with mutant 10 caught by the back-pressure run and the control
draw at 20 of 20. Its seven survivors (3, 4, 6, 13, 26, 30 and 31) are the other survivors of run g08_func.
Run m10_mut0889 (``signoff run signoff/atoll_tc.toml --only mutants --out build/signoff/m10_mut0889 -j 6``)
caught 23 of 30 at 0.888889 ns as in run head-47eee6f, with the same seven survivors and the control draw at 20 of
20. Sign-off reports the check there as open under its pending row and names the errors run for mutant 10. The
back-pressure and calibration runs of that mutant, repeated from the same mutant build, fail as well, the first
with ``rx_dropped`` only as in the table and the second with ``rx_missing`` five times.

The check sees only the wrong acceptance of a start with fewer than two free entries. The wrong refusal of a start
with two or three free entries is counted in RX_DROPPED like a right one, and the bench cannot tell them apart
unless it knows the free entries at the frame's /S/. The Atoll-TC specification says only that no frame is
dropped for lack of room while the core keeps reading (Elastic buffer depth). At 0.888889 ns, where the writer sees
three entries in use while a frame streams, the calibration run catches the mutant with frames never delivered. At
0.8 ns the bench has no run that would fail on that refusal alone.

On the mended RTL of release 1.3, run m1g25-5f446c6 (``signoff run signoff/atoll_tc_1g25.toml --only mutants -j 3``
from a clean clone of commit 5f446c6, 29 min 6 s beside a whole sign-off run) drew the same 30 mutants as the
1.125 GHz grade's landing checks and caught 24 of 30 at 0.8 ns, with mutant 4 proved equivalent, 17 and 19 set aside,
and survivors 3, 6, 13, 25, 29 and 30. The control draw passed, with survivor 96 (runs/function-mends.rst, The retry
of a new decision).

Not done and weak points
------------------------

* No gate-level run is recorded here at either grade. The mutants checks of both grades are in the section on
  frames that find the receive buffer full. The unit benches, with the register block's bench at both grades and
  its two bad inputs, passed 21 of 21 in the landing check of commit c2965e2. The 1.25 GHz table has only its
  calibration part, since the offset scripts do not yet accept that period (design review, F8).
* At 0.8 ns the transmit latency bound of 9 core plus 5 transmit cycles is 20.0 ns, below the fixed latency of
  16 slots (20.48 ns) of the specification (Latency). The burst test passes at its 100 us phases. A probe in the
  batch simulator with ``+burst_ns=145000`` at 0.8 ns failed ``tx_latency`` 9 times (20.125 ns in the six it
  printed), all in the phase with equal clocks and the increment trimmed, before the watchdog ended it. At
  0.888889 ns the bound is 20.8 ns, and the watchdog case with 160 us phases failed nothing else. On the RTL of
  release 1.4 (run f6-6687fde, Verilator, ``+test=burst_ppm +burst_ns=145000``) the probe fails ``tx_latency`` 7
  times at 0.8 ns, worst 20.105 ns of 46,305 frames against 20.000 ns, and passes at 0.888889 ns, worst 19.966 ns
  of 48,717 frames against 20.800 ns.
* The bounds of PDELAY_REQ_TX (8 to 19 at 0.888889 ns, 8 to 20 at 0.8 ns, with 10 and 11 counted) and of
  LINK_DELAY_COUNT after a core reset (1 to 4, with 3 counted) are wide. Their cases needed a period of 2 ns, and
  by their arithmetic bounds that kept the period of the other grade would still pass.
* ``reset_increment`` and ``reset_ticks`` compare the block with what the bench derives from the period. Six tests
  (workload, calibration, burst_ppm, stall, backpressure and pdelay) read no reset value, for the reason given
  above. The 1 s interval is still never observed in simulation.
* A probe of the release test in the batch simulator at 0.888889 ns with ``+reopen_skew=0.7`` failed
  ``receive_reopen`` twice besides ``reopen_window``, as port i dropped a frame whose /S/ came on the sixth
  receive edge. At that grade the reopening edge depends on the phase, and the test covers only its two phases.
* A time-rate case in the time test would also fail ``time_adjust``, ``ingress_error`` and ``egress_error``, so
  the case runs the burst test instead.
* The simulated time of b22_0889 and of the first pass of b22_08 rose with the load of a timing sign-off beside
  them, and that pass used 37.7 s of the 40 s.
