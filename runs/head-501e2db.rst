head-501e2db: clock trees without BUFx4f
========================================

The flow of run ``head-e9cf18f`` with BUFx4f left out of the clock tree's
buffer list, the change of commit 501e2db. It was built before that commit
with the same list given on make's command line (``make gds BUILD=build/ir4
"CTS_BUF_LIST=..." THREADS=6``), so its files equal the commit's. A trial with
the leaf clusters cut from 24 to 14 registers instead (``build/ir3``) still
left 98 pins over the limit at 74.8 ps, so the leaf buffer's strength, not its
load count, was the cause.

Sign-off ran only the checks that a change of the clock trees can move:
``signoff run signoff/atoll_tc.toml -D build=build/ir4 --only
clocks,slack,electrical,corners,parasitics,routing,drc,lvs,placement,structure,grid,macros``.
Power, IR drop, gate-level simulation, equivalence, crossings and the function
checks were not run on this layout.

===========================  ==============  ==============
Figure                       head-e9cf18f    head-501e2db
===========================  ==============  ==============
Clock buffers and inverters  1,493           1,258
Cells without fill and taps  135,326         133,722
Worst clock slew at TT       77.6 ps         53.3 ps
Pins over 60 ps at TT        133             0
core_clk insertion, SS       266.0 ps        254.0 ps
core_clk skew, SS            45.5 ps         34.4 ps
core with cfg skew, FF       33.6 ps         48.8 ps
Setup at SS (flow report)    +11.4 ps        +25.0 ps
Hold at FF (flow report)     +9.0 ps         +9.7 ps
SLVT share                   11.0%           9.8%
Utilization                  54.0%           53.8%
===========================  ==============  ==============

The slew figures of ``head-501e2db`` come from a timing session at TT on the
final database with its extracted parasitics, which reports the slew at every
register clock pin. Sign-off's clocks check passed all 40 items in both modes,
slew at TT included. Sign-off passed structure, placement,
grid, macros, electrical, parasitics, slack (36 items), corners, lvs and drc
on this layout, and its routing check (6 of 6: no router marker, open or
short) passed last, 12 checks in 81 minutes beside other jobs. The own checks (``make own-checks
BUILD=build/ir4``) all passed: four-state reset, scan shift on 8 chains,
SLVT share, utilization, clock trees at SS and FF, and the Gray buses (worst
delay 119.4 ps, worst skew 13.5 ps).
