Cells per unit
==============

Run ``wt-0542``, ``make cell-count``: synthesis with every module kept for the
count (logic still optimized across the module borders), SS corner, RVT, LVT
and SLVT. The flat synthesis of the same tree, which the layout uses, gave
160,458 cells, of which 35,905 are registers, and 27,268 um2 including the
seven macros. Area counts the macros inside their owners (about 3,950 um2 in
``atoll_sync_track`` and ``atoll_pdelay``, by their Liberty areas).

==========================  ======  ======  ==========
Unit                        Copies  Cells   Area (um2)
==========================  ======  ======  ==========
atoll_rewriter              3       48612   6726.4
atoll_sync_track            1       46860   10301.2
atoll_rx_path               3       21029   3124.3
atoll_config                1       11534   1659.0
atoll_tx_grid               1       10951   1610.1
atoll_pdelay                1       9116    1601.6
atoll_elastic               6       5726    1402.3
atoll_tc (top level logic)  1       4664    275.4
atoll_tx_format             3       2046    296.2
atoll_time_base             1       1753    227.9
atoll_rx_front              3       909     181.0
atoll_axi                   1       692     111.7
atoll_time_copy             4       340     65.4
atoll_reset_sync            14      69      13.4
total                               164301  27596.1
==========================  ======  ======  ==========

The planned size is 50,000 placed cells. This tree is 3.3 times that, and the
three rewriters and the Sync tracker hold 58% of the cells. The die follows the
netlist until the RTL is frozen (``die_size.rst``).

Run ``head-d1ca1e0``, the same count on the committed tree, in which the
elastic buffers are 6 entries deep and the Sync tracker is still a stub. The
flat synthesis gave 101,754 cells, of which 22,779 are registers.

==========================  ======  ======  ==========
Unit                        Copies  Cells   Area (um2)
==========================  ======  ======  ==========
atoll_rewriter              3       38704   5488.2
atoll_rx_path               3       20002   2947.6
atoll_config                1       10772   1523.8
atoll_tx_grid               1       9186    1326.6
atoll_pdelay                1       9032    1582.7
atoll_elastic               6       4714    1104.6
atoll_tc (top level logic)  1       3750    236.9
atoll_tx_format             3       1802    266.3
atoll_time_base             1       1791    229.9
atoll_rx_front              3       902     180.9
atoll_axi                   1       689     111.9
atoll_time_copy             4       340     65.4
atoll_reset_sync            14      70      13.5
total                               101754  15078.3
==========================  ======  ======  ==========

Frozen RTL
----------

Commit 715d2ba, ``make cell-count`` at 14:12 UTC. The flat synthesis that the
layout uses gave 120,571 cells, of which 24,897 are registers, and 21,081.1 um2
without the scan twins.

==========================  ======  ======  ==========
Unit                        Copies  Cells   Area (um2)
==========================  ======  ======  ==========
atoll_rewriter              3       31506   4326.0
atoll_rx_path               3       21479   3258.6
atoll_sync_track            1       21052   6495.0
atoll_pdelay                1       13029   2119.9
atoll_config                1       11551   1659.9
atoll_tx_grid               1       6712    947.1
atoll_tc (top level logic)  1       4952    299.5
atoll_elastic               6       4733    1105.7
atoll_time_base             1       1813    231.1
atoll_tx_format             3       1759    267.7
atoll_rx_front              3       901     180.6
atoll_axi                   1       678     111.3
atoll_time_copy             4       340     65.4
atoll_reset_sync            14      66      13.3
total                               120571  21081.1
==========================  ======  ======  ==========
