head-47eee6f: whole sign-off of the folded sources, no release
==============================================================

A clean clone of commit 47eee6f, whose sources hold release 1.2's function with bit 4 of IRQ_STATUS and
IRQ_ENABLE as ordinary register bits, was placed beside the locked limits with an empty build folder and
made in one command::

    make signoff THREADS=8 SIGNOFF_JOBS=4

It synthesized the sources, ran the flow to a new final layout, the GDS and the hand-off views with their
checks, ran the whole sign-off of ``signoff/atoll_tc.toml`` in both modes at SS, TT and FF, and then the own
checks. The command took 198 minutes (18:28 to 21:46 UTC), of which sign-off took about 180. It is a
development run of HEAD's sources. It wrote no record, its views were not committed, and the layout is not a
release. The final DEF has the sha256 6df5f57225d7baa9…. An earlier run of commit 2dd678e stopped at the
abstract, because the view scripts no longer found ``FINAL`` in the environment, which commit c73b71c mends.

Sign-off ended SIGNOFF FAIL with 27 checks passing, ``mutants`` open as listed, and ``record`` failing on
one figure. All 10 own checks passed.

==============================  =====================================================
Figure                          Result
==============================  =====================================================
Setup, func SS / shift SS       +24.7 ps / +98.9 ps
Hold, func FF                   +7.3 ps
Static IR drop                  0.74%
Power at TT                     80.4 mW
Clock slew at TT                50.0 ps
Placed cells, utilization       133,991, 54.2%
Synthesized cells               120,424 (sign-off's count), 24,899 registers
Bench, coverage                 19 of 19; 94.86% lines, 92.31% branches
Mutants                         23 of 30 (open, the same seven survivors as the
                                landing check of 49e31f9)
gatesim, equiv, rtl, lvs, drc   pass
Crossings, clocks               12 of 12, 40 of 40
``record``                      17 of 18: excepted_endpoints 220,041 against the
                                220,020 of release 1.1's row
==============================  =====================================================

The record check compares the run's figures with ``runs/signoff.csv``, whose row for this configuration is
release 1.1's (run head-6e72215). Every other figure lies within its tolerance of that row. The exceptions are
the same 19, and they reach 21 more endpoints on the new layout. The cause of the 21 was not traced. The row
``atoll_tc:record:excepted_endpoints`` in ``signoff/pending`` lists it until a release run records its own
figures with ``SIGNOFF_RECORD=1``.
