Die size
========

The die is a 3:2 rectangle whose core holds the standard cells (without fill,
taps or the buffers that placement adds) and the seven SRAM macros at 54%
utilization. The core is inset by 1.35 um (five rows) on every side. Until the
RTL is frozen the floorplan step derives the die from the synthesized netlist,
counting every flop as its scan twin, and never makes it smaller than the
planned size below. At RTL freeze the figures of that run are written into
``DIE_WIDTH`` and ``DIE_HEIGHT`` in ``flow/config.mk``.

Planned size
------------

================================================  ==============
Item                                              Value
================================================  ==============
Standard cells, 50,000 at 0.16 um2 each           8,000.0 um2
Statistics SRAMs, 2 x 33.25 x 46.8 um             3,112.2 um2
Pending-copy SRAMs, 2 x 16.72 x 21.6 um           722.3 um2
Link delay histories, 3 x 14.63 x 6.0 um          263.3 um2
Cells and macros                                  12,097.8 um2
Core at 54%                                       22,403.4 um2
Core height, rounded up to 451 rows of 0.27 um    121.77 um
Die height                                        124.47 um
Die width, 1.5 x 124.47 um                        186.705 um
Core width, rounded to 3,408 sites of 0.054 um    184.032 um
Die                                               186.732 x 124.47 um
Utilization                                       53.99%
================================================  ==============

The core height follows from the core area A and the inset m as
h = (sqrt(m^2 + 6A) - m) / 3, which makes the die, not the core, 3:2.
The mean cell area of 0.16 um2 is an estimate for a mix of about a quarter
flops, and the macro sizes are those of the kit's LEF views.

Derived sizes
-------------

=========================  =====================  =================  =====================
Run                        Cells and macros       Die                Utilization at global
                                                                     placement
=========================  =====================  =================  =====================
head-80ec195               planned size kept      186.732 x 124.47   under 54% (stub units)
wt-0542                    30,034.5 um2           292.41 x 194.94    53.9%
head-d1ca1e0               16,776.5 um2           219.51 x 146.34    53.9%
wt-0714                    26,585.2 um2           275.4 x 183.6      51.4%
wt-0748                    26,584.1 um2           275.4 x 183.6      not taken
wt-0815                    22,685.7 um2           254.772 x 169.83   not taken
wt-0835                    23,244.4 um2           257.58 x 171.72    51.1%
wt-0855                    22,822.2 um2           255.582 x 170.37   50.9%
=========================  =====================  =================  =====================
