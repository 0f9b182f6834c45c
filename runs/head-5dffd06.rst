head-5dffd06: release 1.3's first layout, whole sign-off stopped, and HEAD's layout in parts
==============================================================================================

A clean clone of commit 5dffd06 was placed beside the locked limits, with an empty build folder, and made in one
command::

    make signoff SIGNOFF_RECORD=1 THREADS=8 SIGNOFF_JOBS=5

It ran from 02:55 to 05:03 UTC on a machine that also ran landing checks and, from 04:10, partial sign-off runs
of the next layout. The flow rebuilt the final DEF of the development build byte for byte (sha256 c5b3ac40...),
from which the committed views of 5dffd06 were made, and sign-off's ``rebuilt`` check found the views equal.
After 1 h 50 min of sign-off the machine ran out of memory and killed sign-off's process, so the run wrote no
report and no record, and ``runs/signoff.csv`` is unchanged. The own checks then ran on the final layout.

=====================  ============================================================================================
Check                  Result in run head-5dffd06
=====================  ============================================================================================
lock, rebuilt, size    pass
structure, design      pass
equiv, rtl             pass (rtl: 338 of 77,658 compare points rest on 20,000 random cycles)
placement, grid        pass
crossings              **fail**: in mode ``shift``, scan chain 4 ended on stage 2 of port A's receive-buffer read
                       pointer synchronizer, so a first stage fed ``scan_out[4]``
bench, coverage        pass (20 of 20 items)
lvs                    pass
electrical, slack      pass; the flow's final report gave +20.0 ps setup at SS and +9.3 ps hold at FF
parasitics, corners    pass
power                  pass
others                 not reached: drc, routing, macros, clocks, sdc, constrained, exceptions, ir, gatesim,
                       mutants, goals, record
own checks             9 of 10: utilization failed at 55.2% against 54% +/- 1 (55.1% without the spare cells)
=====================  ============================================================================================

The scan stitch has a rule that moves a synchronizer flop away from a chain's end, but its name pattern
(``*.stage\[*``) never matched, because the database keeps the backslash of an escaped bracket
(``stage\[2\]$_DFF_P_``). Commit 8ef5cd3 matches both forms. The stitch runs after the first global placement, so
the layout is new from there: 136,821 cells against 137,246, final DEF sha256 f4916e86....

HEAD's layout in parts
----------------------

Both layouts are drawn in ``head-5dffd06.png`` and ``head-8ef5cd3.png`` (``make final-picture``).

The layout of 8ef5cd3 (built in the development folder with ``make gds THREADS=8``, its views committed in
443c68a) was judged by three partial runs of ``signoff/atoll_tc.toml``, each with ``--only`` and its own
``--out``, and by ``scripts/own_checks.sh``:

=====================  ============================================================================================
Run                    Result on HEAD's layout
=====================  ============================================================================================
scanfix                crossings pass (12 of 12), slack pass (setup +24.5 ps in func at SS, +76.5 ps in shift at
                       SS, hold +9.3 ps at FF), electrical pass
scanfix2               size, structure, placement, grid, equiv, lvs, macros, rtl and routing and drc pass; clocks had not finished
scanfix3               lock and rebuilt pass; power, ir, parasitics, corners, gatesim, goals, sdc,
                       constrained and exceptions had not finished
own checks             10 of 10 (SLVT 12.5%, utilization 55.0%, core_clk insertion 263.0 ps and skew 36.4 ps at SS)
=====================  ============================================================================================

The function checks of HEAD's sources (lock, design, bench, coverage and mutants) ran in the landing checks: 20 of
20 bench items, 95.45% of lines and 93.48% of branches, and 23 of 30 mutants in that of 981a425. No whole run of
HEAD's layout has been made, and the record of ``runs/signoff.csv`` is still release 1.1's.
