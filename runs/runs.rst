Runs
====

Each run is named by the RTL it started from, or from the frozen RTL on, by the commit whose flow it ran. ``head-80ec195`` and
``head-d1ca1e0`` are the committed tree at those commits. ``wt-0542`` is the units as they stood in the working tree
at 05:42 UTC on 2026-12-20, before they were committed, which is the first tree
in which every unit had logic, and the later ``wt-`` runs likewise. Timing
is at SS with 5% OCV and the setup uncertainties of the specification. Runs
that stop at placement have ideal clocks and placement parasitics. Routed runs
give the final figures on propagated clocks and extracted parasitics, with
hold as the worse of SS and FF.

============  ====================  ========  =========  ===========  ========  =====  ===================  ==========================
Run           Stage reached         WNS (ns)  TNS (ns)   Hold (ns)    Overflow  DRC    Area (um2)           Record
============  ====================  ========  =========  ===========  ========  =====  ===================  ==========================
head-80ec195  global placement,     n/a       n/a        n/a          n/a       n/a    1,846 (synthesis)    ``head-80ec195.rst``
              flow checks failed
wt-0542       detailed placement    -0.508    -869.2     +0.010       0.099     n/a    27,170 cells,        ``wt-0542.rst``
                                                                                       4,098 macros
head-d1ca1e0  detailed placement    -0.055    -7.56      +0.010       0.099     n/a    17,151 cells,        ``head-d1ca1e0.rst``
                                                                                       263 macros
wt-0714       GDS, stacked macros   +0.015    0.0        +0.012       0         3      24,265 cells,        ``wt-0714.rst``
              broke M4 spacing                                                         4,279 fixed
wt-0748       GDS, crossings        -0.004    -0.03      +0.012       0         0      24,161 cells,        ``wt-0748.rst``
              failed                                                                   4,279 fixed
wt-0815       GDS, crossings        -0.367    -68.31     +0.008       0         0      not taken            ``wt-0815.rst``
              failed
wt-0835       GDS                   +0.005    0.0        +0.009       0         0      20,472 cells,        ``wt-0835.rst``
                                                                                       4,269 fixed
wt-0855       GDS                   +0.025    0.0        +0.009       0         0      20,095 cells,        ``wt-0855.rst``
                                                                                       4,263 fixed
wt-0956       final database, own   +0.013    0.0        +0.007       0         0      20,027 cells,        ``wt-0956.rst``
              checks                                                                   4,098 macros
head-d8d5177  detailed placement    -0.054    -0.079     -0.002       n/a       n/a    not taken            ``head-d8d5177.rst``
head-7269257  whole sign-off, FAIL  +0.035    0.0        +0.008       0         0      20,190 cells,        ``head-7269257.rst``
              (ir, clocks)                                                             4,098 macros
wt-1237       GDS, IR-drop check    +0.016    0.0        +0.009       0         0      not taken            ``wt-1237.rst``
head-e9cf18f  whole sign-off        +0.016    0.0        +0.008       0         0      20,217 cells,        ``head-e9cf18f.rst``
                                                                                       4,098 macros
head-501e2db  partial sign-off      +0.025    0.0        +0.010       0         0      not taken            ``head-501e2db.rst``
              (layout, timing)
head-a680b7e  whole sign-off, OPEN  +0.033    0.0        +0.009       0         0      20,150 cells,        ``head-a680b7e.rst``
              (mutants)                                                                4,098 macros
============  ====================  ========  =========  ===========  ========  =====  ===================  ==========================

The die sizes are derived in ``die_size.rst`` and the cells per unit are in
``cells.rst``.
