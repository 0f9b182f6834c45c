Runs
====

Each run is named by the RTL it started from. ``head-80ec195`` and
``head-d1ca1e0`` are the committed tree at those commits. ``wt-0542`` is the units as they stood in the working tree
at 05:42 UTC on 2026-12-20, before they were committed, which is the first tree
in which every unit had logic. Timing is at SS with 5% OCV, the setup
uncertainties of the specification, ideal clocks and placement parasitics.
Nothing has been routed yet, so no run has a DRC count.

============  ====================  ========  =========  ===========  ========  =====  ===================  ==========================
Run           Stage reached         WNS (ns)  TNS (ns)   Hold (ns)    Overflow  DRC    Area (um2)           Record
============  ====================  ========  =========  ===========  ========  =====  ===================  ==========================
head-80ec195  global placement,     n/a       n/a        n/a          n/a       n/a    1,846 (synthesis)    ``head-80ec195.rst``
              flow checks failed
wt-0542       detailed placement    -0.508    -869.2     +0.010       0.099     n/a    27,170 cells,        ``wt-0542.rst``
                                                                                       4,098 macros
head-d1ca1e0  detailed placement    -0.055    -7.56      +0.010       0.099     n/a    17,151 cells,        ``head-d1ca1e0.rst``
                                                                                       263 macros
============  ====================  ========  =========  ===========  ========  =====  ===================  ==========================

The die sizes are derived in ``die_size.rst`` and the cells per unit are in
``cells.rst``.
