ir-grid: static IR drop at the history SRAMs
============================================

The static drop target is 1.0% of the 0.7 V supply (7.0 mV) on each rail. That drop is
measured by sign-off's ``ir`` check at the workload's power, with every SRAM at
1.5 mW on top of its own, fed at the crossings of the top's M8 straps with the
block's M7 straps. The release run head-145bb84 gave 10.76 mV on VDD (1.54%) and 10.92 mV
on VSS (1.56%), both at the three link delay histories (fakeram7_64x28) in the
column at the die's x centre. Run ir-a, which changes only the grid, gives 5.15 mV (0.74%)
and 4.75 mV (0.68%).

Cause
-----

Each history draws 6.65 mA from each rail (3.16 mW from the workload and the
1.5 mW that sign-off adds). The drop was split by layer with OpenROAD's static power grid solver, the
one that sign-off's check runs, on the run's own database, instance power and
sources, with one layer's resistance raised by 20% at a time. This was done with ``flow/ir_layers.tcl``, run in openroad
with ``IR_LAYOUT`` (the sign-off run's ``layout/final.def``), ``IR_POWER`` (its
``power/instances.tsv``), ``IR_SOURCES`` (``signoff/atoll_tc.power.toml``),
``IR_NET`` and ``IR_OUT`` set. ``scripts/ir_map.py`` then reads the run's ``ir`` folder and
those results. A layer's share is
its resistance times the derivative of the worst pin's drop with respect to it, and
the shares add up to 96 to 97% of the drop. The rest is the error of the finite step.
At the worst history of head-145bb84:

=======================  ===========  ===========
Layers                   VDD (mV)     VSS (mV)
=======================  ===========  ===========
M4 pins                  2.00         2.91
V4                       2.10         2.11
M5                       1.38         1.19
V5                       0.52         0.57
M6                       2.39         2.10
V6                       0.22         0.25
M7                       1.73         1.46
M1, M2, V1 to V3         0.05         0.03
=======================  ===========  ===========

The solver joins an SRAM's supply pin to the grid at the middle of each of its
eight 0.096 um M4 strips, and each M4 strip has 5.1 ohm/um. The nearest VSS strap
of the core's 5.4 um M5 grid lay 2.5 um off that middle, and each strap landed on a
strip with a two-cut V4 array (5.9 ohm). The pins and V4 therefore took 4.1 and 5.0 mV. Above them, the
current crossed 1.3 to 2.4 um of 0.288 um M6 from the nearest M7 pair, and M6 and M7
took another 4 mV. The standard cells were never above 3.2 mV in any 30 um region,
and the rails and via stacks took less than 0.1 mV of the worst drop.

Fix
---

``flow/pdn.tcl`` gives the histories a grid of their own, and the core grid gains one M7
pair:

* A pair of 0.504 um M5 straps (VSS, then VDD, 0.072 um apart) sits astride the
  middle of the pin strips, and 11 pairs repeat at 1.152 um inside the outline.
  Each strap lands on every strip of its net with an eight-cut V4 array. The straps
  keep 1 um from the west edge, where the signal pins are.
* 0.288 um M6 straps run over every pin pair at 0.768 um, so that the
  widened M5 has V5 arrays of nine cuts at every 0.768 um of height.
* One more full-height M7 pair of the core grid (VDD west, VSS east, 0.544 um
  wide and apart) straddles the history column. Its offset is taken from the
  placed history, and it is a pin like the other M7 straps. The top's M8 therefore feeds it at
  the usual nine rows per net. The regular M7 grid and the M8 rows are unchanged.
* The other SRAMs keep their grid.

The macros, halos and floorplan are unchanged. The grid was screened first on the release
placement with the release's instance power (run ir-trial). It gave 5.15 mV on VDD and
4.76 mV on VSS. A first form, with a twelfth VDD strap reaching 0.14 um past the east
edge of each history, gave 4.94 mV on VDD, and it was dropped because of its partial vias outside the outline.

Results
-------

Run ir-a is ``make final THREADS=4`` from synthesis in ``build/atoll_tc``,
then ``signoff run signoff/atoll_tc.toml --only ir -D build=build/atoll_tc --out build/so_ir_a -j 4``
(27 minutes), with ``signoff/atoll_tc.power.toml`` regenerated from its final
DEF. The file now holds 225 feed points on 25 M7 straps per net instead of 216 on 24.

================================  ==========================  ==========================
Figure                            head-145bb84                ir-a
================================  ==========================  ==========================
VDD drop                          10.76 mV (1.54%)            5.15 mV (0.74%)
VSS drop                          10.92 mV (1.56%)            4.75 mV (0.68%)
worst on VDD                      history 2                   history 0
worst on VSS                      history 2                   pending copy table a
history drops, VDD / VSS          10.47 to 10.76 / 10.17      2.84 to 5.15 / 2.57
                                  to 10.92 mV                 to 3.09 mV
pending copy tables, VDD / VSS    4.86 to 5.13 / 4.83 to      4.78 to 4.85 / 4.70 to
                                  4.96 mV                     4.75 mV
global route                      45 gcell edges over the     63 gcell edges over the
                                  adjusted capacity, all      adjusted capacity, all
                                  with free tracks            with free tracks
detailed route and ECO            0 violations                0 violations
core_clk setup at SS              +25.2 ps                    +31.7 ps
worst hold (FF)                   +8.4 ps                     +8.4 ps
================================  ==========================  ==========================

Every clock meets setup and hold at both corners in ir-a's final timing report.
``make gds`` merged the GDS. A second ``make final`` with the
comments of ``flow/pdn.tcl`` reworded rebuilt a floorplan database equal to ir-a's,
so its later stages and the final DEF did not change.

Drop map
--------

Worst drop per 30 x 30 um region, VDD / VSS in mV, from ``scripts/ir_map.py``. Rows
are named by their lower edge from the north down, and columns by their west edge.

head-145bb84:

====  =========  =========  =========  =========  ===========  =========  =========  =========  =========
y um  x 0        x 30       x 60       x 90       x 120        x 150      x 180      x 210      x 240
====  =========  =========  =========  =========  ===========  =========  =========  =========  =========
150   2.0 / 2.1  1.1 / 1.4  2.6 / 2.8  2.2 / 2.3  2.1 / 2.1    2.0 / 2.4  2.4 / 2.7  2.0 / 2.6  0.5 / 0.5
120   1.3 / 1.3  1.4 / 1.5  2.5 / 2.3  2.1 / 2.0  2.5 / 2.4    2.8 / 2.3  2.4 / 2.4  2.1 / 1.9  1.1 / 1.0
90    2.3 / 2.3  2.4 / 2.5  2.4 / 2.5  4.9 / 4.8  3.2 / 2.9    2.4 / 2.6  2.2 / 2.2  1.9 / 2.2  2.3 / 2.2
60    1.8 / 2.0  2.0 / 2.3  2.2 / 2.2  5.1 / 5.0  10.8 / 10.9  2.1 / 2.3  2.0 / 1.8  2.0 / 1.8  1.7 / 1.5
30    1.7 / 2.1  2.0 / 2.3  1.6 / 1.5  2.7 / 2.3  10.6 / 10.2  2.7 / 2.6  1.6 / 1.7  3.0 / 2.9  1.1 / 1.0
0     1.9 / 1.9  0.6 / 0.7  1.5 / 1.3  2.5 / 2.4  10.5 / 10.3  1.7 / 1.6  1.6 / 1.3  1.5 / 1.5  0.6 / 0.6
====  =========  =========  =========  =========  ===========  =========  =========  =========  =========

ir-a:

====  =========  =========  =========  =========  =========  =========  =========  =========  =========
y um  x 0        x 30       x 60       x 90       x 120      x 150      x 180      x 210      x 240
====  =========  =========  =========  =========  =========  =========  =========  =========  =========
150   2.0 / 2.1  1.1 / 1.4  2.6 / 2.8  2.2 / 2.3  2.0 / 2.0  2.0 / 2.4  2.4 / 2.7  2.0 / 2.6  0.5 / 0.5
120   1.3 / 1.3  1.4 / 1.5  2.5 / 2.3  2.0 / 1.9  2.4 / 2.3  2.8 / 2.3  2.3 / 2.4  2.1 / 1.9  1.1 / 1.0
90    2.3 / 2.3  2.4 / 2.5  2.4 / 2.5  4.8 / 4.8  2.8 / 2.6  2.4 / 2.5  2.2 / 2.2  1.9 / 2.2  2.3 / 2.2
60    1.9 / 2.0  2.1 / 2.2  2.2 / 2.2  4.8 / 4.7  2.8 / 3.3  2.1 / 2.3  2.0 / 1.9  2.0 / 1.8  1.7 / 1.5
30    1.7 / 2.1  2.0 / 2.3  1.6 / 1.5  2.3 / 1.9  3.1 / 2.9  2.5 / 2.6  1.6 / 1.7  3.0 / 2.9  1.2 / 1.0
0     1.9 / 1.9  0.6 / 0.7  1.5 / 1.3  1.9 / 2.0  5.2 / 2.6  1.5 / 1.6  1.6 / 1.3  1.5 / 1.5  0.6 / 0.6
====  =========  =========  =========  =========  =========  =========  =========  =========  =========

At ir-a's worst VDD pin (history 0, 5.15 mV), M7 takes 2.89 mV, the pins and V4 1.13 mV,
M6 0.48 mV and M5, V5 and V6 0.49 mV together. History 0 is 3.4 um south of
its VDD row of M8 and 0.5 um from its VSS row, so VDD is the worse rail there. At the worst VSS pin
(pending copy table a, 4.75 mV, on the core's grid as before), M7 takes 1.26 mV, M6 1.26 mV and the pins and V4
1.36 mV. M7 sets the next limit, but 1.8 mV remain below the target.

Release 1.2 layout
------------------

The drop map was drawn again on the layout of release 1.2, the release 1.1 layout with the metal ECO on M1 to
M4 (``runs/metal-eco.rst``). Sign-off's ``power`` and ``ir`` checks ran on ``build/atoll_tc`` with the final
layout (DEF sha256 9a089327, that of the release run head-433ffa5; run so_ir13, both pass, 80.0 mW), and
``flow/ir_layers.tcl`` and ``scripts/ir_map.py`` read that run. The same was done on the first layout of the
change (``build/b2``, run so_ir12, with the activity of the release 1.1 bench), and every figure of the map was
the same. The grid is that of release 1.1, so the drop is too:

===  ============  ===========  ========================================
Net  Drop (mV)     Share of     Worst pin
                   0.7 V
===  ============  ===========  ========================================
VDD  5.14          0.73%        ``u_pdelay.g_history[0].u_history.u_macro``
VSS  4.75          0.68%        ``u_sync_track.u_pending_a.u_macro``
===  ============  ===========  ========================================

Worst drop per 30 x 30 um region, VDD / VSS in mV, rows from the north edge down:

====  =========  =========  =========  =========  =========  =========  =========  =========  =========
y um  x 0        x 30       x 60       x 90       x 120      x 150      x 180      x 210      x 240
====  =========  =========  =========  =========  =========  =========  =========  =========  =========
150   2.0 / 2.1  1.0 / 1.3  2.3 / 2.9  1.9 / 2.6  2.3 / 2.1  2.0 / 2.4  2.2 / 2.6  2.4 / 2.5  0.4 / 0.4
120   1.4 / 1.2  1.6 / 1.8  2.3 / 2.3  2.2 / 2.2  2.6 / 2.2  2.1 / 2.1  2.0 / 2.0  1.8 / 1.7  0.9 / 1.2
90    1.9 / 2.1  2.4 / 2.5  2.0 / 1.9  4.8 / 4.8  2.8 / 3.2  2.1 / 2.2  2.2 / 2.6  1.8 / 1.9  2.0 / 2.0
60    1.7 / 2.2  2.7 / 2.0  2.1 / 2.1  4.8 / 4.7  2.9 / 3.1  1.9 / 1.9  2.5 / 2.1  2.3 / 2.1  1.3 / 1.4
30    1.5 / 1.6  2.0 / 2.1  1.8 / 2.0  2.5 / 2.5  3.1 / 2.9  2.6 / 2.4  1.8 / 1.8  1.7 / 1.7  0.7 / 0.7
0     1.9 / 1.9  0.7 / 0.7  1.4 / 1.4  1.8 / 1.8  5.1 / 2.6  1.5 / 1.4  2.7 / 2.9  2.8 / 3.0  0.4 / 0.4
====  =========  =========  =========  =========  =========  =========  =========  =========  =========

At the worst VDD pin, M7 takes 2.88 mV, the pins and V4 1.13 mV, M6 0.48 mV and M5, V5 and V6 0.50 mV together,
and the shares close to 97% of the drop. At the worst VSS pin they are 1.26, 1.36, 1.25 and 0.66 mV, closing to 95%.
Of the layers of the change, M1, M2 and V1 to V3 take 0.03 mV on VDD, and M4 0.63 mV, which is the SRAM's own
M4 pins. The regions differ from ir-a's by up to
1 mV, which follows the activity of the workload run rather than the grid.

Not checked
-----------

* Only sign-off's ``ir`` check ran on ir-a. The same grid was then signed off in
  the release run head-6e72215, where the grid, routing, DRC and LVS checks
  passed and ``ir`` gave 5.14 mV (0.74%) on VDD and 4.75 mV (0.68%) on VSS. The
  hand-off abstract with the new M7 pair is in ``views/`` and passed the
  ``rebuilt`` check there.
* The drop map by layer was drawn for head-145bb84, ir-a and the release 1.2
  layout (below), not for the release 1.1 layout itself, which has the same grid.
* Current density is not judged, and the M7 pair over the histories was not
  checked against a limit of its own.
* The router's own solver gave 9.64 mV on VDD for head-145bb84, where sign-off's
  gives 10.76 mV. The layer split was therefore taken with OpenROAD's
  ``analyze_power_grid``, by running ``flow/ir_layers.tcl`` in openroad.
