head-80ec195: the committed tree
================================

``make ci-flow`` on commit 80ec195, in which the AXI slave and the register
block have logic and the other units are stubs. Synthesis gave 13,411 cells
(2,831 registers, 1,846 um2 with the macros). The die stayed at the planned
186.732 x 124.47 um.

The flow checks failed, and the run stopped there::

    FAIL constraint matches nothing: get_cells *u_rx_buffer.wr_gray*
    FAIL constraint matches nothing: get_cells *u_rx_buffer.u_wr_pointer.stage*
    ...
    FAIL constraint matches nothing: get_cells *time_copy.local_gray*
    flow checks: 20 failures, 0 macros

The stub receive paths, formatters and front ends read nothing from the
elastic buffers or the time copies, so synthesis removes both, and with them
every register that the Gray-bus constraints name. The owners of the SRAMs are
stubs too, so the netlist holds no macro. Nothing in the flow is wrong here. The
same constraints match on the working tree of ``wt-0542``.

An earlier attempt on this tree stopped in pin placement, because the die
derived from 13,411 cells had no room on its edges for the 1,724 port bits. The
floorplan now never goes below the planned die, and the floorplan check notes
the low utilization as skipped rather than failed while the die is held there.

Not run on this tree: the Gray-bus report, equivalence and the early sign-off,
which ``ci-flow`` runs only after the flow checks pass.
