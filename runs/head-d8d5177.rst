head-d8d5177: placement after the receive-path register
=======================================================

The tree of commit d8d5177, which registers the carry-save pair of the ingress
time conversion in ``atoll_rx_path`` before its fraction is added, and which
holds the pending-index fold of the Sync tracker. Run with ``make place`` and
``make corners TIMING_STAGE=4_place`` into a scratch build folder, 4 threads.

Before, in run ``wt-0956``, the worst core_clk endpoint at placement was
``g_port[2].u_rx_path.wrap_fraction[24]`` at -101.7 ps: local time comes from
the time base in the middle of the south half to the three receive paths, and
the path then ran through three carry-save levels and a 32-bit adder.

===========================  ============  ============  ================
Placement, SS, ideal clocks  wt-0956       head-d8d5177  aim
===========================  ============  ============  ================
core_clk worst slack         -101.7 ps     -54.1 ps      no worse than -44
core_clk failing endpoints   76            5
core_clk TNS                 -1.84 ns      -0.079 ns
===========================  ============  ============  ================

The worst endpoint is now the register block's read multiplexer
(``u_config.response_data[10]``, -54.1 ps), followed by
``g_port[0].u_rx_path.convert_sum[18]`` (-12.2 ps) and the statistics
saturation flag of the Sync tracker (-10.0 ps). The aim of -44 ps is still
missed by 10.1 ps; the register block's read needs a register stage of its
own. Hold at FF after placement is -1.5 ps on one endpoint, which the flow's
hold repair after the clock trees takes care of. No layout beyond detailed
placement was made from this tree.
