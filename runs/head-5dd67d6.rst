head-5dd67d6: release 1.3, whole sign-off from a clean checkout
================================================================

A clean clone of commit 0821076 was placed beside the locked limits, with an empty build folder, and made with::

    make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5

from 06:43 UTC. It built the flow from the sources to the GDS and the hand-off views with their checks, and was
stopped at 07:05, about ten minutes into sign-off (its first checks had passed, and none of its results are used), because ``signoff/pending`` still held the row of the record check, under which a
recording run fails nothing and which must then be removed. The row was removed in commit e120c65, the clone was
brought to commit 5dd67d6 (the pending list and a run record changed, no source, constraint or flow file), and the
same command was run again in the same folder at 07:06. It reused every stage of the flow, whose inputs had not
changed, ran the views' checks again, the whole sign-off of ``signoff/atoll_tc.toml`` in both modes at SS, TT and FF
with 5 jobs from 07:08 to 09:34 UTC (146 minutes), and then the own checks, ending at 09:35. A mutants run of the
1.25 GHz grade (3 jobs, run m1g25-5f446c6) ran beside it for its first 29 minutes, and nothing else heavy. The run
recorded ``runs/signoff.csv``.

The final DEF has the sha256 f4916e8659b1544a..., that of HEAD's layout since the scan stitch fix (commit 8ef5cd3,
drawn in ``head-8ef5cd3.png``), from which the committed views of 443c68a were made, and sign-off's ``rebuilt``
check found the views equal. Commits 5dd67d6 and later change no file that the layout or the views are made from.

==============================  ==============================================================================
Step                            Result
==============================  ==============================================================================
Synthesis                       123,054 cells in sign-off's count, 25,345 registers
Final layout                    136,821 placed cells without fill, cells 20,647.8 um2 with the 416 spare cells,
                                macros 4,097.8 um2, utilization 55.3% in sign-off's figure and 55.0% in the own
                                check, router DRC 0
Setup and hold (sign-off)       func: +24.5 ps at SS, +154.8 ps at TT, +207.2 ps at FF; shift: +76.5 ps at SS;
                                hold +9.3 ps at FF (func and shift), +15.8 ps at TT, +27.3 ps at SS
Slew and capacitance            0 pins over; worst slew 262.6 ps at SS (limit 320 ps)
Clocks                          40 of 40; core_clk arrival 218.7 ps at SS, skew 26.9 ps, port skew of core_clk
                                18.1 ps (limit 44.4 ps), clock slew 59.3 ps worst
Static IR drop                  0.73% on VDD (5.14 mV), 0.68% on VSS (4.76 mV)
Power, sustained workload       81.3 mW at TT (internal 57.8, switching 11.8, leakage 1.2; clock 14.5; SRAMs
                                32.6)
Bench                           20 of 20 items, ``+test=cases`` among them; line rate 99.994%, timestamp error
                                0.946 ns, mean 0.042 ns
Coverage                        95.52% of lines, 93.63% of branches
Mutants                         24 of 30 (bar 26): mutant 4 proved equivalent, 17 and 19 set aside, survivors 3,
                                6, 13, 25, 29 and 30; control 19 of 20 (bar 14), survivor 96
Equivalence, RTL, gates         equiv 6 of 6; rtl 7 of 7, 25,001 of 25,345 registers' next states proved and
                                the rest on random cycles; gatesim 24 of 24
Crossings                       12 of 12 listed, in both modes
Hand-off views                  LEF, four models and the compensation table equal to the committed ones
Verdict                         SIGNOFF OPEN: 28 checks passed, mutants open under its pending row
Own checks                      10 of 10 pass (SLVT 12.5%, utilization 55.0% against 54% +/- 1, core_clk
                                insertion 263.0 ps and skew 36.4 ps at SS, 175.4 ps and 26.1 ps at FF, on
                                extracted parasitics, Gray buses 24.8 ps skew worst, timestamps 0.946 ns worst)
==============================  ==============================================================================

Report lines, as the run printed them::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  crossings    12 of 12 items passed, 1363 s
    PASS  grid         7 of 7 items passed, 1399 s
    PASS  lvs          7 of 7 items passed, 1824 s
    PASS  placement    4 of 4 items passed, 3397 s
    PASS  bench        20 of 20 items passed, 5084 s
    PASS  electrical   13 of 13 items passed, 5088 s
    PASS  parasitics   3 of 3 items passed, 5090 s
    PASS  slack        36 of 36 items passed, 5095 s
    PASS  corners      11 of 11 items passed, 5096 s
    PASS  coverage     3 of 3 items passed, 5096 s
    PASS  power        8 of 8 items passed, 5198 s
    PASS  ir           2 of 2 items passed, 5514 s
    PASS  macros       15 of 15 items passed, 5746 s
    PASS  rtl          7 of 7 items passed, 6080 s
    PASS  gatesim      24 of 24 items passed, 6251 s
    PASS  drc          3 of 3 items passed, 6455 s
    OPEN  mutants      1 of 2 items passed, 7200 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
    PASS  routing      6 of 6 items passed, 8220 s
    PASS  exceptions   3 of 3 items passed, 8844 s
    PASS  clocks       40 of 40 items passed, 8845 s
    PASS  constrained  19 of 19 items passed, 8845 s
    PASS  sdc          27 of 27 items passed, 8846 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN atoll_tc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Record
------

The run wrote its 16 figures of ``atoll_tc`` to ``runs/signoff.csv``, in place of release 1.1's. Against them, the
layout has 2.2% more cell area (20,647.8 against 20,206.2 um2), 2.1% more wire (958,735 against 939,777 um),
224,055 excepted endpoints (220,023), 129,882 timed endpoints (127,642), 123,054 synthesized cells (120,564) and
81.3 mW (80.0 mW), with setup +24.5 ps (+19.6) and hold +9.3 ps (+9.4). The rows of ``atoll_tc_eco`` stay those of
release 1.2. The own checks are not part of the record.

Not done
--------

- The mutants check is open at 24 of 30 against 26. Mutant 4's proof ended ``equivalent`` here and ran out of time
  in the landing check of 443c68a, as in earlier releases. The reasons of the six survivors and of control survivor
  96 are in ``signoff/pending``, ``runs/mutant_tests.rst`` and ``runs/function-mends.rst``.
- The own utilization check passes at 55.0%, the edge of its limit of 54% +/- 1.
- The run does not judge the 1.25 GHz grade, whose baseline layout predates the mends (``grade-c769a7d.rst``).
