head-13fd371: release 1.4, whole sign-off from a clean checkout
================================================================

A clean clone of commit 13fd371 was placed beside the locked limits, with an empty build folder, and made with::

    make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5

from 17:09 UTC. It built the flow from the sources to the GDS and the hand-off views with their checks, ran the whole
sign-off of ``signoff/atoll_tc.toml`` in both modes at SS, TT and FF with 5 jobs (11,772 s, about 196 minutes, to
20:33), and then the own checks, ending at 20:38 (205 minutes in all). A mutants run of the 1.25 GHz grade (3 jobs,
run m1g25-13fd371) ran beside it for 39 minutes and a landing check of commit ece6b75 for 34 minutes, so sign-off
took longer than the 146 minutes of release 1.3's run. The run recorded ``runs/signoff.csv``.

The final DEF has the sha256 38778c94eb6da5f3..., the same as the development build of the RTL of commit 2833e16 from
which the committed views of 13fd371 were made (``head-13fd371.png`` is drawn from it), and sign-off's ``rebuilt``
check found the views equal. Commits after 13fd371 change no file that the layout or the views are made from.

==============================  ==============================================================================
Step                            Result
==============================  ==============================================================================
Synthesis                       121,418 cells in sign-off's count, 25,285 registers
Final layout                    136,395 placed cells without fill, cells 20,519.5 um2 with the 416 spare cells,
                                macros 4,097.8 um2, utilization 55.0% in sign-off's figure and 54.7% in the own
                                check, router DRC 0
Setup and hold (sign-off)       func: +32.0 ps at SS, +156.0 ps at TT, +205.0 ps at FF; shift: +94.8 ps at SS;
                                hold +7.8 ps at FF (func and shift), +16.8 ps at TT, +29.4 ps at SS
Slew and capacitance            0 pins over; worst slew 277.5 ps at SS (limit 320 ps)
Clocks                          40 of 40; core_clk arrival 219.1 ps at SS, skew 28.4 ps, port skew of core_clk
                                19.5 ps (limit 44.4 ps), clock slew 51.3 ps worst
Static IR drop                  0.73% on VDD (5.14 mV), 0.68% on VSS (4.77 mV)
Power, sustained workload       81.1 mW at TT (internal 57.6, switching 11.8, leakage 1.1; clock 14.5; SRAMs
                                32.6)
Bench                           20 of 20 items, ``+test=cases`` with ``abort_latency`` and ``enable_slot``
                                among them; line rate 99.994%, timestamp error 0.946 ns, mean 0.042 ns
Coverage                        95.81% of lines, 93.85% of branches
Mutants                         24 of 30 (bar 26): 24 and 28 proved equivalent, 4, 17 and 19 set aside, survivors
                                3, 6, 13, 25, 29 and 30; control 19 of 20 (bar 14), survivor 110
Equivalence, RTL, gates         equiv 6 of 6; rtl 7 of 7, 24,909 of 25,285 registers' next states proved and
                                the rest on random cycles; gatesim 24 of 24
Crossings                       12 of 12 listed, in both modes
Hand-off views                  LEF, four models and the compensation table equal to the committed ones
Verdict                         SIGNOFF OPEN: 28 checks passed, mutants open under its pending row
Own checks                      10 of 10 pass (SLVT 9.9%, utilization 54.7% against 54% +/- 1, core_clk
                                insertion 261.4 ps and skew 37.5 ps at SS, 177.7 ps and 29.0 ps at FF, on
                                extracted parasitics, Gray buses 26.5 ps skew and 126.8 ps delay worst,
                                timestamps 0.946 ns worst, scan shift 8 chains, scan enable +2,227.1 ps setup)
==============================  ==============================================================================

Report lines, as the run printed them::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  crossings    12 of 12 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 1064 s
    PASS  grid         7 of 7 items passed, 2997 s
    PASS  lvs          7 of 7 items passed, 3389 s
    PASS  placement    4 of 4 items passed, 5556 s
    PASS  bench        20 of 20 items passed, 5892 s
    PASS  rtl          7 of 7 items passed, 6190 s
    PASS  coverage     3 of 3 items passed, 7220 s
    PASS  macros       15 of 15 items passed, 7358 s
    PASS  electrical   13 of 13 items passed, 7568 s
    PASS  parasitics   3 of 3 items passed, 7568 s
    PASS  slack        36 of 36 items passed, 7573 s
    PASS  corners      11 of 11 items passed, 7573 s
    PASS  power        8 of 8 items passed, 7636 s
    PASS  ir           2 of 2 items passed, 8172 s
    PASS  gatesim      24 of 24 items passed, 8840 s
    PASS  drc          3 of 3 items passed, 8923 s
    OPEN  mutants      1 of 2 items passed, 9895 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 3 set aside); see /var/cache/rel14_bu
    PASS  routing      6 of 6 items passed, 10402 s
    PASS  exceptions   3 of 3 items passed, 11769 s
    PASS  clocks       40 of 40 items passed, 11770 s
    PASS  constrained  19 of 19 items passed, 11770 s
    PASS  sdc          27 of 27 items passed, 11772 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN atoll_tc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, recor

Record
------

The run wrote its 16 figures of ``atoll_tc`` to ``runs/signoff.csv``, in place of release 1.3's. Against them, the
layout has 0.6% less cell area (20,519.5 against 20,647.8 um2), 0.4% less wire (954,898 against 958,735 um),
223,515 excepted endpoints (224,055), 129,582 timed endpoints (129,882), 121,418 synthesized cells (123,054) and
81.1 mW (81.3 mW), with setup +32.0 ps (+24.5) and hold +7.8 ps (+9.3). The rows of ``atoll_tc_eco`` stay those of
release 1.2. The own checks are not part of the record.

Not done
--------

- The mutants check is open at 24 of 30 against 26, with the survivors of release 1.3's draw; their reasons and that
  of control survivor 110 are in ``signoff/pending`` and ``runs/mutant_tests.rst``.
- The run does not judge the 1.25 GHz grade, whose baseline layout predates release 1.3 (``grade-c769a7d.rst``).
- The bench's latency figures are those of the simulator runs of ``function-mends.rst``; sign-off does not print them.
