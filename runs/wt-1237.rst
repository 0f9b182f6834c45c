wt-1237: link delay histories stacked apart
===========================================

The working tree at 12:37 UTC on commit cd13d1f, with the three link delay
histories stacked 20 um apart in place of 6.5 um, and nothing else changed.
``make gds BUILD=build/ir1 THREADS=4`` built it from synthesis to the GDS,
and ``signoff run signoff/atoll_tc.toml -D build=build/ir1 --only ir`` judged
its drop, with the workload's activity and the 216 feed points of each net.

Cause
-----

Sign-off of run ``head-7269257`` read 21.1 mV (3.0%) on VDD and 23.5 mV
(3.4%) on VSS, both at a history SRAM. The three 64x28 histories were stacked
at the minimum gap, so their 6.4 mA of each rail came through the same two M7
straps between two feed points. The segment currents (``ir/VDD.current.csv``)
showed 1.3 to 2.2 mA in each of those M7 segments and 1.9 to 2.0 mA through
single two-cut V5 arrays of the M5 strap over the macros' middle. Cells beside
the histories read 9 mV, against a median of 0.9 mV over all cells.

Result
------

==========================  ==============  ==============
Figure                      head-7269257    wt-1237
==========================  ==============  ==============
VDD drop, worst             21.1 mV, 3.0%   15.6 mV, 2.2%
VSS drop, worst             23.5 mV, 3.4%   15.6 mV, 2.2%
Worst cell beside a macro   9.0 mV          6.5 mV
Setup at SS (core_clk)      +24.3 ps        +16.2 ps
Hold at FF (worst)          +8.3 ps         +9.3 ps
==========================  ==============  ==============

Each history now drew its own current, and the worst was still at a
history's middle. About 10 mV of the 15.6 mV was the one two-cut V5 array at
the crossing of the M5 strap above the macro's middle with the M6 strap
(1.8 mA through 5.9 ohm). The next run, ``head-e9cf18f``, halves the M6
pitch to 2.7 um, so that this M5 strap meets an M6 strap every 2.7 um.
