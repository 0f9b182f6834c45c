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

==============  ====================  ========  =========  =========  ========  =====  =================  ============  ======================
Run             Stage reached         WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Cell area (um2)    Macros (um2)  Record
==============  ====================  ========  =========  =========  ========  =====  =================  ============  ======================
head-80ec195    global placement,     n/a       n/a        n/a        n/a       n/a    1,846 (synthesis)  n/a           ``head-80ec195.rst``
                flow checks failed
wt-0542         detailed placement    -0.508    -869.2     +0.010     0.099     n/a    27,170             4,098         ``wt-0542.rst``
head-d1ca1e0    detailed placement    -0.055    -7.56      +0.010     0.099     n/a    17,151             263           ``head-d1ca1e0.rst``
wt-0714         GDS, stacked macros   +0.015    0.0        +0.012     0         3      24,265             4,279 (a)     ``wt-0714.rst``
                broke M4 spacing
wt-0748         GDS, crossings        -0.004    -0.03      +0.012     0         0      24,161             4,279 (a)     ``wt-0748.rst``
                failed
wt-0815         GDS, crossings        -0.367    -68.31     +0.008     0         0      not taken          not taken     ``wt-0815.rst``
                failed
wt-0835         GDS                   +0.005    0.0        +0.009     0         0      20,472             4,269 (a)     ``wt-0835.rst``
wt-0855         GDS                   +0.025    0.0        +0.009     0         0      20,095             4,263 (a)     ``wt-0855.rst``
wt-0956         final database, own   +0.013    0.0        +0.007     0         0      20,027             4,098         ``wt-0956.rst``
                checks
head-d8d5177    detailed placement    -0.054    -0.079     -0.002     n/a       n/a    not taken          not taken     ``head-d8d5177.rst``
head-7269257    whole sign-off, FAIL  +0.035    0.0        +0.008     0         0      20,190             4,098         ``head-7269257.rst``
                (ir, clocks)
wt-1237         GDS, IR-drop check    +0.016    0.0        +0.009     0         0      not taken          not taken     ``wt-1237.rst``
head-e9cf18f    whole sign-off        +0.016    0.0        +0.008     0         0      20,217             4,098         ``head-e9cf18f.rst``
head-501e2db    partial sign-off      +0.025    0.0        +0.010     0         0      not taken          not taken     ``head-501e2db.rst``
                (layout, timing)
head-a680b7e    whole sign-off, OPEN  +0.033    0.0        +0.009     0         0      20,150             4,098         ``head-a680b7e.rst``
                (mutants)
wt-1959         function checks,      n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``mutant_tests.rst``
                mutants open
wt-2025         function checks,      n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``mutant_tests.rst``
                mutants open
head-145bb84    release run, whole    +0.033    0.0        +0.009     0         0      20,150             4,098         ``head-145bb84.rst``
                sign-off, OPEN
                (mutants)
wt-0156         GDS, scan_en tree     n/a       n/a        n/a        0         0      not taken          not taken     ``head-6e72215.rst``
                rebuilt by repair
wt-0202         GDS, flow checks      +0.022    0.0        +0.009     0         0      not taken          4,098         ``head-6e72215.rst``
                failed (unclocked
                spare flops)
wt-0210         GDS, sign-off part    +0.019    0.0        +0.008     0         0      not taken          4,098         ``head-6e72215.rst``
                ERROR (equiv), early
                FAIL (constrained)
ir-a            GDS, IR-drop check    +0.032    0.0        +0.008     0         0      20,164             4,098         ``ir-grid.rst``
models          views, models failed  n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``head-6e72215.rst``
                their comparison
wt-0314         GDS, views            +0.013    0.0        +0.009     0         0      20,206             4,098         ``head-6e72215.rst``
head-6e72215    release run 1.1,      +0.020    0.0        +0.009     0         0      20,206             4,098         ``head-6e72215.rst``
                whole sign-off, OPEN
                (mutants)
b2              metal ECO, first      +0.013    0.0        +0.009     0         0      20,206             4,098         ``metal-eco.rst``
                layout, sign-off
                parts
mutants12       mutants at patience   n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``mutant_tests.rst``
                30, open
head-229f7cb    release run 1.2,      n/a       n/a        n/a        0         0      20,206             4,098         ``metal-eco.rst``
                stopped (electrical
                FAIL, slew)
head-433ffa5    release run 1.2,      +0.020    0.0        +0.009     0         0      20,206             4,098         ``head-433ffa5.rst``
                whole sign-off, OPEN
                (mutants)
head-7e3e342    equivalence of the    n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``tools/logs/``
                folded sources,
                EQUIVALENT
grade_0889      bench at 0.888889     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                ns, 19 of 19
grade_08        bench at 0.8 ns, 18   n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                of 19 (time open)
trial-b979c2b   1.25 GHz trial,       -0.086    -28.53     n/a        n/a       n/a    not taken          4,098         ``trial-1g25.rst``
                detailed placement
head-47eee6f    whole sign-off of     +0.025    0.0        +0.007     0         0      20,171             4,098         ``head-47eee6f.rst``
                the folded sources,
                FAIL (record)
head-c769a7d    equivalence of the    n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``tools/logs/``
                grade package,
                EQUIVALENT
grade-c769a7d   1.25 GHz grade, GDS   -0.016    -0.073     +0.009     0         0      20,424             4,098         ``grade-c769a7d.rst``
                and sign-off's
                timing (setup fails)
b22_0889        bench at 0.888889     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                ns, 19 of 19
b22_08          bench at 0.8 ns on    n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                the 1.25 GHz RTL,
                19 of 19
g08_func        bench, coverage and   n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                mutants at 0.8 ns,
                mutants 22 of 30
g08_gatesim     gate level at 0.8     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``grade-c769a7d.rst``
                ns on the baseline's
                netlists, 22 of 22
m10_mut08       mutants at 0.8 ns     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                after the frame
                count, 23 of 30
mends-b67bb07   bench, nine tests     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``function-mends.rst``
                before and after the
                mends, both grades
head-5dffd06    GDS, views, sign-off  +0.020    0.0        +0.009     n/a       n/a    20,736 (b)         4,098         ``head-5dffd06.rst``
                stopped by the
                machine, crossings
                failed
scanfix         HEAD's layout         +0.0245   0.0        +0.0093    n/a       n/a    not taken          4,098         ``head-5dffd06.rst``
                (8ef5cd3), sign-off
                in three parts
probe-pause     bench probe of the    n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``function-mends.rst``
                retry after a time
                load, F19
m1g25-5f446c6   mutants at 0.8 ns     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                on the mended RTL,
                24 of 30
head-5dd67d6    GDS, views, whole     +0.0245   0.0        +0.0093    n/a       0      20,648 (b)         4,098         ``head-5dd67d6.rst``
                sign-off, OPEN
                (mutants)
mends-6687fde   bench, two new tests  n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``function-mends.rst``
                and the eleven cases
                on RTL 9ab536e and
                2833e16, both grades
f6-6687fde      bench probe, long     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``bench-grades.rst``
                burst at 0.8 ns, 7
                tx_latency misses
m1g25-13fd371   mutants at 0.8 ns     n/a       n/a        n/a        n/a       n/a    n/a                n/a           ``mutant_tests.rst``
                on release 1.4's
                RTL, 24 of 30
head-13fd371    GDS, views, whole     +0.0320   0.0        +0.0078    n/a       0      20,520 (b)         4,098         ``head-13fd371.rst``
                sign-off, OPEN
                (mutants)
==============  ====================  ========  =========  =========  ========  =====  =================  ============  ======================

Cell area is the area of the standard cells, for head-80ec195 that of the synthesized netlist. Macro area is the area of the SRAMs placed in that run. Where it is marked (b), it includes the 416 spare cells. Where it is marked (a), the flow reported the area of every fixed instance, which includes the macros, and the macros alone were not taken.

The die sizes are derived in ``die_size.rst`` and the cells per unit are in
``cells.rst``.
