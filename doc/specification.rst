Atoll-TC specification
======================

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox. A 25G substation switch holds four of these blocks on one switch fabric. Each block has two ring ports, A and B, and one interlink, I (port indices 0, 1 and 2). Every port is 25GBASE-R, and the PCS outside the block passes one 64-bit word with 8 control bits per cycle of that port's clock.

Frames pass through the block in cut-through. Every frame is timestamped at its start on the way in. On the way out, every event message gets its residence time added to the correction field, a peer-to-peer Sync also the link delay of the port it entered by, and the frame check sequence is regenerated. The block also runs the peer delay exchange on every port and pairs the two copies of each Sync that arrive from the two ring directions, marking one as selected and the other as duplicate. This is the peer-to-peer, one-step form of a doubly attached transparent clock (IEC 62439-3 PTP profile slides, slides 77 and 78), with the copy selected at reception because a cut-through clock cannot choose a port once it has started sending (slide 83).

The block is one flat level, ``atoll_tc``, in ASAP7 at a 1.125 GHz core clock, with seven SRAM macros. The requirements estimated 50,000 cells, and the planned size is corrected to the 120,564 cells that synthesis of the frozen RTL gives (see Size). The ports, stream formats, registers and every rule that can be seen from outside are given in the Atoll-TC interface document. What chip integration needs is in the Atoll-TC integration notes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - Interface
     - Ports (X is a, b or i)
     - Clock
     - Edge
   * - PCS receive
     - ``pcs_rx_X_data[63:0]``, ``pcs_rx_X_ctrl[7:0]``, ``rx_clk_X``, ``rx_rst_X_n``
     - rx_clk_X
     - south, in slice X
   * - PCS transmit
     - ``pcs_tx_X_data[63:0]``, ``pcs_tx_X_ctrl[7:0]``, and once ``tx_clk``, ``tx_rst_n``
     - tx_clk
     - south, in slice X
   * - Fabric, block to fabric
     - ``fab_rx_X_*`` (data, keep, last, error, ts, link_delay, flags, valid, ready)
     - core_clk
     - north
   * - Fabric, fabric to block
     - ``fab_tx_X_*`` (data, keep, last, error, ts, link_delay, valid, ready)
     - core_clk
     - north
   * - Time load
     - ``fab_time_load``
     - core_clk
     - north
   * - Configuration
     - AXI4-Lite ``axi_*`` and ``axi_irq``
     - cfg_clk
     - west
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``
     -
     - west
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - each chain's clock
     - west

Every fabric and AXI port is registered at the boundary, and every ready comes from a skid buffer. The prefixes ``pcs_rx_``, ``pcs_tx_``, ``fab_``, ``axi_`` and ``scan_`` carry the port budgets, which are given by prefix and mode.

Block and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 14 61

   * - Unit
     - Copies
     - Clock
     - Function
   * - ``atoll_rx_front``
     - 3
     - rx_clk_X
     - Registers the PCS word, finds /S/ in lane 0 or 4, looks one word ahead for /T/, records the synchronized time count with the /S/ word, and writes that word and every later word of the frame as one entry each into the receive buffer. Drops a frame that finds no room.
   * - ``atoll_elastic``
     - 6
     - two clocks
     - FIFO with offset-Gray pointers and a clearing handshake. Three carry receive entries into the core, three carry transmit entries out of it.
   * - ``atoll_rx_path``
     - 3
     - core_clk
     - Converts the start count into local time on arrival, realigns lane-4 frames to 8-byte words, strips the preamble, feeds its parser, raises the Sync query, reports PTP messages and drives ``fab_rx_X`` from a skid buffer.
   * - ``atoll_parser``
     - 6
     - core_clk
     - Watches a word stream without delaying it and extracts the PTP fields behind VLAN and HSR tags, at layer 2 or in UDP over IPv4. One sits in each receive path and one in each rewriter.
   * - ``atoll_rewriter``
     - 3
     - core_clk
     - Accepts ``fab_tx_X`` and the peer delay engine's frames, assigns each frame its start slot, adds residence time and link delay to the correction field, clears the UDP checksum and regenerates the FCS from one CRC of the changed bytes.
   * - ``atoll_tx_format``
     - 3
     - tx_clk
     - Sends /S/, preamble and SFD exactly at the frame's slot, then the data and /T/, fills with idles, and sends /E/ and /T/ on an abort, on an empty buffer inside a frame and on a reset.
   * - ``atoll_time_base``
     - 1
     - core_clk
     - Local time with its increment, load and one-time adjust, and the 16-bit cycle count in Gray code.
   * - ``atoll_time_copy``
     - 4
     - rx_clk_X, tx_clk
     - Re-registers the Gray count in core_clk beside its destination and synchronizes it there.
   * - ``atoll_tx_grid``
     - 1
     - tx_clk, core_clk
     - Measures the transmit slot grid against the time copy and publishes every slot to the core (``slot_ref``) shortly before the slot starts.
   * - ``atoll_pdelay``
     - 1
     - core_clk
     - Originates and answers one-step Pdelay exchanges and filters each port's link delay. Owns the three 64x28 histories.
   * - ``atoll_sync_track``
     - 1
     - core_clk
     - Pairs the copies of each Sync from ports A and B and keeps per-path offset statistics for 64 masters. Owns the two 128x64 pending-copy tables and the two 64x256 statistics tables.
   * - ``atoll_axi``, ``atoll_config``
     - 1 each
     - cfg_clk, core_clk
     - AXI4-Lite slave in cfg_clk, registers, counters and table windows in core_clk.

The remaining modules are wrappers: ``atoll_sram_*`` around the fakeram7 macros, ``atoll_clock_gate`` around the ICG cell, ``atoll_sync`` and ``atoll_reset_sync``.

On the receive side a PCS word is registered by ``atoll_rx_front``, which decodes its control characters and writes the data into the receive buffer with the start flag, the start lane and the recorded count, or with an end mark, the end lane and the error and overflow flags. The entry width is ``RX_ENTRY_WIDTH`` in ``atoll_pkg``, and its tap bits (start flag, lane and count, at ``RX_TAP_LSB``) are reported by the buffer to the core once per entry, as soon as the write becomes visible there. ``atoll_rx_path`` converts the count on that report, so the conversion never waits behind fabric back-pressure and is finished before the frame's first data word is read. The words then pass the realignment, the parser and the skid buffer to ``fab_rx_X``. A Sync from port A or B raises a query to the tracker as soon as its identity and sequence id are parsed, and the verdict is placed in the flags of the last word. Every PTP message is reported at its frame's end to the peer delay engine and the tracker.

On the transmit side the rewriter takes a frame from ``fab_tx_X`` or from the peer delay engine, fixes its start slot and egress time T before accepting the first word, and writes the rewritten words into the transmit buffer. The formatter reads them and starts the frame at its slot number, so neither the egress time nor the gap depends on when the words arrived.

The ingress conversion is

   ingress = now - (cycle_count - count + 1) x increment + 3.893 ns + 1.28 ns (lane 4) + INGRESS_COMP

where cycle_count is taken in the cycle in which the buffer reports the entry and now one cycle later (hence the + 1), and the product is formed from the low 6 bits of the age. The recorded count names a core edge that lies on average 3.893 ns (one receive cycle and one and a half core cycles) before the reference edge, and the constant adds that back. A count 64 or more core cycles old gets no time, and its frame ends with ``_error``. Because the conversion runs on arrival, fabric back-pressure cannot age a count. INGRESS_COMP takes the rest of the offset, and the testbench's calibration run measures it per port.

The transmit grid averages the synchronized time count in the transmit domain over windows of 1,024 transmit cycles. It takes the slot period first from one window and then from 64 windows (2^16 transmit cycles), and hands the result to the core once per 1,024 transmit cycles as a held bundle announced by a toggle. From the bundle the core side generates the local time of every slot, with 32 fraction bits of a nanosecond, and publishes ``slot_ref`` (slot number, its local time and the slot period) up to one core cycle before the slot starts. The rewriter only compares slot numbers. The egress time of a frame that starts at slot S is the local time of the published slot S - 16 plus 16 slot periods. A time load or adjustment abandons the anchor being computed, and the slots of every base taken before it are published as not valid, so no frame start is decided on the old time. The next anchor lies 192 slots ahead, so frame starts pause for at most 200 slots (256 ns). After a transmit or core reset the grid has to measure again before the first frame can leave (see the interface specification, Resets at the ports).

Each port has its own parser, rewriter and buffers because a port carries one word per receive cycle with minimum frames back to back, about 2.9 core cycles per word. The workload run measures the line rate of every port and direction, and the lowest must be at least 99.5%. In the sign-off function run on commit 976ede8 the lowest was 99.994% (receive on ports A and I).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Clock
     - Period
     - Setup uncertainty
     - Source and relation
   * - core_clk
     - 888.889 ps
     - 27 ps
     - chip clock generator
   * - cfg_clk
     - 1777.778 ps
     - 53 ps
     - same generator, half of core_clk with rising edges aligned, timed together with core_clk
   * - rx_clk_a, rx_clk_b, rx_clk_i
     - 2559.744 ps
     - 75 ps
     - recovered by each port's SerDes, 390.625 MHz within 100 ppm, asynchronous to all
   * - tx_clk
     - 2559.744 ps
     - 75 ps
     - SerDes transmit reference shared by the three transmitters, asynchronous to the core

Hold uncertainty is 8 ps on every clock. The receive and transmit periods are those of 390.625 MHz plus 100 ppm. In the shift mode every clock runs at 5000 ps.

Each domain has its own active-low reset port (``core_rst_n``, ``cfg_rst_n``, ``rx_rst_a_n``, ``rx_rst_b_n``, ``rx_rst_i_n``, ``tx_rst_n``). ``atoll_reset_sync`` passes it through a plain two-flop synchronizer and one more register, and gives the domain two signals. ``close`` asserts with the synchronizer's output and ``rst`` one cycle later, and both release together on the edge at which the extra register releases. Every boundary valid and ready comes from registers in the port's clock and is held low while ``close`` is high, so a port is closed one cycle before the logic behind it is reset. All other flip-flops reset synchronously on ``rst``, so that every one can become an ASAP7 scan flop. Each foreign reset is synchronized again into every domain that must see it (the transmit reset into the core, each receive reset into the core, and the core reset into the transmit and receive domains), 14 reset synchronizers in all. In scan mode ``close`` and ``rst`` are both held released, so the raw reset port reaches nothing but the first flop of its synchronizers and no untimed path runs from it into the logic.

After a core reset the owners clear all seven SRAMs in parallel, which takes 128 core cycles. ``core_ready`` rises when the core is out of reset and both owners report their clear done. The fabric ports and every core-side AXI address stay closed until then.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain ends every frame in flight through that domain with an error mark, clears both sides of each elastic buffer it touches, ends the rewriters' bursts and keeps the ports behind it closed until the buffer's clearing handshake completes. A buffer's handshake returns both pointers to zero and reopens both sides once both are out of reset, so both clocks must run during it.

.. list-table::
   :header-rows: 1
   :widths: 13 87

   * - Reset
     - Effect
   * - core
     - Local time restarts at zero with the nominal increment and ``time_valid`` low. Every register, counter and table is cleared, and the SRAMs are cleared before ``core_ready`` rises. All six buffers are cleared. The fabric ports close and an open ``fab_rx`` frame is left without its last word, because the logic that would end it is in reset (the fabric discards it, see the interface specification). The formatters see the core close through the transmit domain's synchronizer of core_rst_n, and each ends a frame on ``pcs_tx_X`` at once with one word holding /E/ and /T/, then sends idles. After the reset the rewriter cannot tell the rest of a frame cut on ``fab_tx_X`` from a new frame, so the fabric must not offer it. The receive front ends drop frames until their buffers reopen. AXI answers as given in the interface specification.
   * - cfg
     - Only the AXI slave is reset. All registers that the core uses are in the core domain, so traffic and timestamps are not affected.
   * - rx_X
     - The front end and the receive buffer of port X are cleared. The core side ends an open ``fab_rx_X`` frame with one word carrying ``_last`` and ``_error`` and then stays idle until the buffer reopens. Frames arriving on ``pcs_rx_X`` meanwhile are lost and not counted. The other ports are not affected.
   * - tx
     - Each formatter ends a frame on ``pcs_tx_X`` at once with one word holding /E/ and /T/, on the transmit close and before its own reset, and then sends idles. The three formatters and the three transmit buffers are cleared. In the core the rewriters see the transmit reset through the core's synchronizer of tx_rst_n, and each drops ``fab_tx_X_ready`` on its close, one core cycle before the write side of its buffer is reset. It ends its burst, counts a frame that was open as an abort, and once its buffer has reopened accepts and drops the rest of that frame. No new frame is accepted until the grid has measured again.

Local time
----------

``atoll_time_base`` keeps local time as {seconds[47:0], nanoseconds[29:0] below 10^9, fraction[31:0]} and adds the increment (4 integer and 32 fraction bits of a nanosecond) on every core edge. The reset value of the increment is 0x0_E38E38E4, which is 0.888888889 ns. Local time is never stepped. It is loaded on ``fab_time_load`` and adjusted once after a core reset, as the interface specification sets out. Time of day is local time plus an offset register and appears only in registers.

All four blocks share core_clk and load the same time and increment on one core edge, so their local times are equal and a frame may leave by another block than the one it entered.

Size
----

The requirements give the size as an estimate of 50,000 cells and name the elastic-buffer depth as what moves it most (8 entries planned, 6 to 12 accepted). With ELASTIC_DEPTH at its floor of 6, synthesis of the frozen RTL gives 120,564 cells, of which 24,897 are flip-flops (sign-off's size check, run head-a680b7e). The estimate is therefore corrected rather than met, and the planned size of the block is 120,564 cells. No logic was added to reach a size and none was left out to approach the estimate.

The sign-off limits carry 100,000 cells as ``cells``. That figure is a ceiling set at twice the estimate, because synthesis settings alone move the count by about half, and it is not the planned size. Sign-off's size check, whose bar is derived from it, passes in run head-a680b7e.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Estimate
     - Corrected plan
     - Run head-a680b7e
   * - Cells after synthesis
     - 50,000
     - 120,564
     - 120,564, of which 24,897 flip-flops
   * - Cells placed after routing, without fill and taps
     -
     -
     - 134,121
   * - Die
     - 186.73 x 124.47 um
     - 263.25 x 175.5 um
     - 263.25 x 175.5 um (frozen)
   * - Utilization of the core by cells and macros
     - 54%
     - 54%
     - 53.9%

The final layout of release 1.1 (run head-6e72215) holds 134,116 placed cells, among them the 416 spare cells and the 834 buffers of the ``scan_en`` tree, and its utilization is 54.0% (53.9% without the spare cells).

The count per unit comes from synthesis of the frozen RTL (commit 715d2ba) with every module kept, so logic is still optimized across module borders (``make cell-count``, which gives 120,571 cells against sign-off's 120,564 for the flat netlist). Areas include the macros inside their owners.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Unit
     - Copies
     - Cells
     - Area (um²)
   * - ``atoll_rewriter``
     - 3
     - 31,506
     - 4326.0
   * - ``atoll_rx_path``
     - 3
     - 21,479
     - 3258.6
   * - ``atoll_sync_track``
     - 1
     - 21,052
     - 6495.0
   * - ``atoll_pdelay``
     - 1
     - 13,029
     - 2119.9
   * - ``atoll_config``
     - 1
     - 11,551
     - 1659.9
   * - ``atoll_tx_grid``
     - 1
     - 6,712
     - 947.1
   * - top-level logic
     - 1
     - 4,952
     - 299.5
   * - ``atoll_elastic``
     - 6
     - 4,733
     - 1105.7
   * - ``atoll_time_base``
     - 1
     - 1,813
     - 231.1
   * - ``atoll_tx_format``
     - 3
     - 1,759
     - 267.7
   * - ``atoll_rx_front``
     - 3
     - 901
     - 180.6
   * - ``atoll_axi``
     - 1
     - 678
     - 111.3
   * - ``atoll_time_copy``
     - 4
     - 340
     - 65.4
   * - ``atoll_reset_sync``
     - 14
     - 66
     - 13.3
   * - total
     -
     - 120,571
     - 21,081.1

The three largest units hold 61% of the cells, and most of what the estimate did not provide for lies in them. Each arises from the line rate of one 64-bit word per receive cycle on every port.

- ``atoll_rewriter`` regenerates the FCS of a whole 64-bit word in one cycle: every CRC bit is one XOR tree over the word, and the frame's CRC is corrected by the CRC of the changed bytes alone, with the residue of 0 to 7 bytes of padding undone. Each copy also holds its own parser, a four-frame queue, the residence time with the wrap of the nanoseconds undone, and a 64-bit adder on the correction field that takes the link delay as a third term for a Sync.
- ``atoll_rx_path`` converts each start count into local time on arrival, in three stages (the age times the increment in carry-save form, then the sum with local time, then the wrap into the second), realigns lane-4 frames into 8-byte words, and holds its own parser and the skid buffer at the fabric.
- ``atoll_sync_track`` pairs the Sync copies through two lookup slots with write queues, a 32-bit tag formed as a CRC of the identity and an expiry scrub of the two pending tables, and two statistics engines that form each offset and its square for 64 masters per path.

The six elastic buffers hold about 3,000 flip-flops of entries at depth 6 (three receive buffers of 89 bits and three transmit buffers of 78 bits, 6 entries each), so each entry of depth adds about 500 flip-flops. Earlier counts are kept in the run records.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 715d2ba, and the die is fixed from then on at 263.25 x 175.5 um. It is derived from the final layout of run head-468703f, whose RTL differs from the frozen one only by the register block's read register and the elastic buffer's read index. In that layout the standard cells without fill and taps take 20,160.6 um² and the macros 4,097.8 um², 24,258.4 um² together, so 54% needs a core of 44,923 um². The die, not the core, is 3:2, so with the inset m = 1.35 um the core height is h = (sqrt(m² + 6A) - m) / 3 = 172.66 um, which rounds up to 640 rows of 0.27 um (172.8 um). The die is then 175.5 um high and 1.5 x 175.5 = 263.25 um wide, and the core is 260.55 um wide, exactly 4,825 sites of 0.054 um. The core is 45,023 um², which the cells and macros of head-468703f would fill to 53.9%.

The first run on the fixed die (head-7269257, on the frozen RTL) reads 20,189.9 um² of cells and 4,097.8 um² of macros after routing, 53.9% of the core. Between synthesis and the final layout the cell area grows by about 5% (clock trees, port buffers, hold and setup repair), which the outline now carries instead of the synthesized netlist.

The macros take 4,098 um², about 10% of the derived core.

Latency
-------

The receive path must deliver every fabric word at most 3 receive plus 6 core cycles (13.01 ns) after the receive cycle that completes it, in either lane and for any length. The table counts from the rx_clk edge at which the input register samples the PCS word that completes the fabric word, and gives the stages of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Receive stage
     - Clock
     - Time
   * - Second receive stage with start and end detection and /T/ look-ahead, entry formed
     - rx
     - 1 cycle
   * - Entry and write pointer registered in the buffer
     - rx
     - 1 cycle
   * - Gray bus and first synchronizer stage
     - core
     - 0.4 ns + at most 1 cycle
   * - Second synchronizer stage, entry visible
     - core
     - 1 cycle
   * - Buffer read, lane-4 realignment and preamble strip into the word stage
     - core
     - 1 cycle
   * - Output register, with the skid buffer beside it
     - core
     - 1 cycle
   * - Path without waits (2 rx + 4 core + 0.4 ns)
     -
     - 9.08 ns
   * - Second fabric word completed in the same receive cycle
     - core
     - + 1 cycle
   * - Last word held for the parser's fields, which lag the word by a cycle
     - core
     - + 1 cycle
   * - First word waiting for its converted start time
     - core
     - + 0 or 1 cycle
   * - Last word of a Sync waiting for the verdict
     - core
     - up to 8 cycles after the query

The verdict wait is the hazard in this budget. In a VLAN-tagged Sync that starts in lane 4 (66 bytes), the word after the sequence id is already the last one and follows it by one receive cycle (2.9 core cycles). The query therefore leaves the receive path without a register, and the last word waits until the verdict arrives or 8 core cycles have passed since the query.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Receive latency run
     - Measured
   * - ``atoll_tc_tb +test=backpressure``, sign-off function run on commit 976ede8, 1,376 words per port, both lanes
     - 7.79 to 10.45 ns
   * - Receive path unit bench ``atoll_rx_path_tb +seed=2 +ppm=100``, working tree of 08:50 UTC, with Syncs given the slowest verdict
     - largest 12.33 ns (66-byte lane-4 Sync), 11.34 ns outside Sync frames

The transmit path must start every frame at most 9 core plus 5 transmit cycles (20.80 ns) after the core cycle that accepts its first word. The fixed latency L is 16 slots (20.48 ns). For a frame that starts at slot S, the rewriter takes its decision in the first core cycle in which the grid publishes slot S - 16, and ``fab_tx_X_ready`` rises for the first word in the next cycle. The grid publishes a slot up to one core cycle before the slot starts, and every measured latency is below L. This holds for every frame, a frame accepted before the frame ahead of it is aborted included: an abort takes the place of one word of the frame, with /E/ in each of that word's bytes and /T/ after them, so it never ends later than the frame would have and reaches no slot given to a frame behind it.

Behind the acceptance the rewriter holds a word in its boundary register, a queue of four words and the parser's two-cycle lag, updates the correction field in place over three cycles while the first word waits, and writes the transmit buffer from its output register. A word must be in the buffer 6 slots (3 transmit cycles) before the formatter reads it: one cycle for the phase of the write and two for the pointer synchronizer. A synchronizer that resolves a cycle late is not covered by this margin, and the formatter then ends the frame with /E/ itself: eight /E/ and a word with /T/, which, where the missing word was a short last word, leaves a frame behind it up to 7 bytes less than the minimum gap. The formatter compares the slot number of the word at the buffer's head with the slot that its next output word carries, and its output register launches the word holding /S/.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Transmit latency run, acceptance to /S/
     - Measured
   * - Transmit path unit bench ``atoll_tx_path_tb +test=burst +frames=38000`` at +100 ppm, -100 ppm and with the increment trimmed by 100 ppm, working tree of 08:51 UTC
     - 18.70 to 19.62 ns
   * - ``atoll_tc_tb +test=burst_ppm``, sign-off function run on commit 976ede8, 64-byte bursts at ±100 ppm and trimmed, and 1518-byte bursts
     - 18.16 to 19.60 ns

Timestamp error
---------------

Every ingress and egress timestamp must lie within 2 ns of its reference-plane time, and the mean error of each port must stay within 0.5 ns. The profile allows a whole transparent clock 50 ns of inaccuracy (IEC 62439-3 PTP profile slides, slide 29), so these limits belong to the block alone.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term (worst case, ns)
     - Ingress
     - Egress
   * - Sampling quantization, one core cycle, centred by compensation
     - ±0.44
     - none (T is a computed slot time)
   * - Rounding of ``_ts`` to the nanosecond
     - ±0.50
     - none (cancels in the correction)
   * - Slot grid (finding R1)
     - none
     - ±0.20
   * - Synchronizer window (which of two adjacent counts)
     - ±0.02
     - in the grid term
   * - Gray bus bit-to-bit skew, 0.4 ns at most (layout only)
     - ±0.20
     - averaged in the grid term
   * - Compensation residue
     - ±0.05
     - ±0.05
   * - Total in RTL simulation
     - ±1.01
     - ±0.25
   * - Total in silicon
     - ±1.21
     - ±0.25

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run (RTL simulation)
     - Ingress error
     - Egress error
   * - ``atoll_tc_tb +test=workload``, sign-off function run on commit 976ede8
     - largest 0.937 ns (port I), means 0.021, -0.001 and -0.024 ns (A, B, I)
     - -0.002 to 0.003 ns, means 0.000 ns
   * - ``atoll_tc_tb +test=burst_ppm``, same run, 100 us bursts
     - not measured by this run
     - -0.007 to 0.006 ns at +100 ppm, -0.005 to 0.569 ns at -100 ppm, 0.030 to 0.256 ns with the increment trimmed
   * - ``atoll_tx_path_tb +test=burst +frames=38000``, 1 ms bursts at +100 ppm, -100 ppm and trimmed, working tree of 08:51 UTC
     - not measured by this bench
     - largest 0.0045, 0.0108 and 0.0595 ns

The top-level burst run at -100 ppm, and with the increment trimmed, leaves the egress budget above (0.569 and 0.256 ns against 0.25 ns) while it stays within the 2 ns limit. The unit bench, which drives the same rewriter and grid for ten times as long, stays within 0.06 ns. The cause of the difference has not been found yet.

The sampled count changes once per core cycle, so the sampling instant is known to one core cycle (0.889 ns), and the calibration centres it. Only one bit of a Gray count changes at a time, so a sample near a change is one of two adjacent counts. In the layout, however, each bit has its own delay from the re-register, and the bit that changes decides when the count appears to change, so the bit-to-bit skew adds a spread. The egress time is the local time of the start slot, and the grid is measured to well under 0.2 ns (period over 2^16 transmit cycles, phase averaged over 1,024 samples). The correction carries 16 fraction bits, so the egress time is not rounded.

The mean stays near zero because the sampling phase is spread. With equal frequencies the receive period is exactly 2.88 core cycles (72/25), so consecutive receive edges visit 25 phases 35.6 ps apart, and a ±100 ppm offset sweeps all phases. The mean error is then the compensation residue plus at most half a phase step, about 0.07 ns against 0.5 ns. The compensation table comes from simulation of the RTL, which has no wire or clock-tree delay. In the layout, the Gray bus delay of each time copy adds a fixed offset per port and corner, which is measured on the routed design and added to the table (see the integration notes, Compensation). It is about 0.09 to 0.10 ns at SS and 0.04 to 0.05 ns at FF in run head-a680b7e.

A block whose core alone was reset is brought back to the common time by an adjustment in whole nanoseconds, which leaves it up to 0.5 ns away from the other blocks (see Limitations). Frames that enter that block and leave by another carry this offset in addition to the budget above.

Statistics loop
---------------

Each statistics update is a read-modify-write of one 256-bit entry at 888.889 ps. The offset, its 32-bit square and the other operands are computed before the read, so the loop through the SRAM holds only the accumulating adders and the minimum and maximum compare. The macro's only timing model is typical (218 ps access, 50 ps setup), so its figures below are estimates with the 10% derate of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Step
     - Budget
   * - 1
     - address, enable and read issued from registers
     - 889 - 27 - 55 (macro setup) = 807 ps for the address path
   * - 2
     - read data captured (access 240 ps), identity compared, low half of the sum of squares added
     - 889 - 27 - 240 = 622 ps for the wire, the 80-bit compare and a 32-bit add
   * - 3
     - count, sum (48 bits), high half of the sum of squares with saturation, minimum and maximum (24 bits) into the entry register
     - about 790 ps for a 32-bit add and saturation after clock-to-output and setup
   * - 4
     - write issued, with the data of an AXI write to the same entry in place of the update
     - 807 ps as in cycle 1

On the final layout of run head-a680b7e, extracted at SS, the worst core_clk setup slack is +25.2 ps, at the saturation flag of the offset stage ahead of the table (statistics path 1), and the loop's own registers (the entry register and the sum of squares) have +28.3 to +29.6 ps. These figures rest on the typical SRAM model and are estimates. At detailed placement, before setup repair, the offset sum of path 0 missed by 51.5 ps at one bit. Its launching flop (SDFHx1) drove a long wire, so the first two cells took 278 ps of the path. The flow therefore repairs setup on failing paths after detailed placement, and the 43 cells that it sized left +10.7 ps there.

A new access to the same table starts only after the write, so a table is busy for four cycles per update once the master's slot is found. Finding the slot takes one read of three cycles per probe, up to 64 probes for a new master in a nearly full table. A ring port can deliver a Sync every 30 core cycles at line rate, and the profile sends Syncs at most 8 times a second per master (slide 32), so the rate matters only for bursts. Each path forms the 32-bit square from four 32 x 8 products, so it takes a Sync at most every sixth core cycle, and it holds at most two Syncs, the one being applied included. A Sync that finds its path busy is not entered and is counted in STATS_OVERFLOW. An update can therefore be lost while a new master probes a nearly full table.

Gray buses
----------

A Gray bus is safe to sample when its bits' delays differ by less than the interval between two changes. The fastest source changes every core cycle (888.889 ps), so the bit-to-bit skew is limited to 400 ps and the total delay to 800 ps, which also keeps the crossing latency within one core cycle of the synchronizer's own stages. Each bus is constrained with a maximum delay of 0.4 ns from its last launching register, which bounds the skew too. The time count leaves the time base in the middle of the south half and must reach four boundaries along the south edge, so it is re-registered in core_clk beside each destination. The long part of the path is then an ordinary core-to-core path, and the Gray bus itself is a few micrometres long. Every other crossing (single-bit flags and toggles, the time copy's valid bit, the clearing handshake, the grid's held bundle) is limited to 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 42 12 26 20

   * - Bus
     - Width
     - From, to
     - Delay and skew
   * - Receive buffer write pointer (3)
     - 4
     - rx_clk_X to core_clk
     - 109.5 ps, 8.6 ps
   * - Receive buffer read pointer (3)
     - 4
     - core_clk to rx_clk_X
     - 94.8 ps, 5.2 ps
   * - Transmit buffer write pointer (3)
     - 4
     - core_clk to tx_clk
     - 105.4 ps, 6.6 ps
   * - Transmit buffer read pointer (3)
     - 4
     - tx_clk to core_clk
     - 118.2 ps, 11.3 ps
   * - Time copy (4)
     - 16
     - core_clk to rx_clk_X and tx_clk
     - 110.1 ps, 10.7 ps

The figures are the worst delay and the worst bit-to-bit skew of each group, from the project's Gray-bus report on the extracted parasitics of the final layout of run head-a680b7e at SS. All 16 buses are within both limits with at least 239 ps to spare against the 0.4 ns constraint, and sign-off's crossings check passed on the same layout.

The pointers count over 2 x ELASTIC_DEPTH states in an offset Gray code, which changes one bit per step at any even number of states, the wrap included. Depths 6 and 8 use 4-bit pointers (offsets 2 and 0), depths 10 and 12 use 5-bit pointers (offsets 6 and 4).

Elastic buffer depth
--------------------

ELASTIC_DEPTH is 6, the smallest accepted depth (6 to 12), because the synthesized design is far above its planned size. In the receive buffer the core reads 2.88 times faster than the port writes, so a frequency offset cannot build up occupancy there. What the writer sees as used is set by the pointer round trip. An entry written at an rx edge is visible to the core after the Gray bus and two core stages (at most 2.18 ns), is read one core cycle later (3.07 ns), and its release reaches the writer after the bus and two receive stages, three receive edges after the write. The writer therefore sees three entries in use while a frame streams, four if a synchronizer resolves late. A frame needs two free entries at its /S/, so depth 6 leaves three free entries at /S/, one more than needed, or exactly the two needed when a synchronizer resolves late. A frame is therefore not dropped for lack of room while the core keeps reading, but a late synchronizer uses up the whole margin.

In the transmit buffer the rewriter paces its writes by the measured slot grid, so entries enter at the transmit rate whatever the offset. Without the grid a 100 ppm offset would move a burst by 10 ns, four entries, in 100 us. The formatter needs a word visible about three transmit cycles before it is sent, and the release takes one more, so four entries are in use and depth 6 leaves two to absorb early fabric words. The crossing latency depends on the synchronizers, not on the depth, so a deeper buffer only adds area. Each step of two entries adds about 1,000 flip-flops (two entries of 89 or 78 bits in six buffers), about 400 um² or 2% of the cell area of run wt-0855.

Clock trees
-----------

Every clock must reach its registers within 350 ps, with at most 80 ps of skew within each domain and between core_clk and cfg_clk. The port budgets count from the mean clock arrival, and the chip balances its trees to the block's, so the insertion delay is what the top must match. The core tree enters at the west edge in the band between the statistics SRAMs and must reach every register, every rewriter and all seven SRAM clock pins (25 fF each, about as much as 50 flip-flops). The farthest sink, in the north-east or south-east corner, is about 340 um away along the routes on the die of run wt-0855.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Segment of the core tree
     - Allocation
   * - Entry buffer at the west edge
     - 30 ps
   * - Trunk across the die
     - 100 ps
   * - Distribution levels (four, fanout about 8)
     - 150 ps
   * - Clock gate and leaf
     - 50 ps
   * - Reserve
     - 20 ps

The segments are not measured one by one. The project's clock-tree report on the final layout of the release run head-6e72215 gives the latest rising arrival at every register and SRAM clock pin on extracted parasitics. The core tree's sinks include the 52 spare flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Clock
     - Sinks
     - SS (ps)
     - FF (ps)
   * - core_clk
     - 21,644
     - 220.2 to 254.2
     - 144.9 to 169.1
   * - cfg_clk
     - 232
     - 228.8 to 230.8
     - 125.4 to 128.0
   * - rx_clk_a
     - 771
     - 133.3 to 139.0
     - 79.8 to 89.4
   * - rx_clk_b
     - 771
     - 108.8 to 114.8
     - 65.8 to 70.2
   * - rx_clk_i
     - 771
     - 154.4 to 163.0
     - 102.2 to 108.9
   * - tx_clk
     - 767
     - 101.6 to 105.8
     - 64.8 to 68.5

Every clock is within the 350 ps insertion limit and the 80 ps skew limit at both corners. The core tree's skew is 34.0 ps at SS and 24.2 ps at FF, and the skew over core_clk and cfg_clk together is 34.0 ps at SS and 43.8 ps at FF. Whether each receive tree stays inside the south band of its slice was not measured.

The cfg tree serves only the AXI slave in the west band, so it is short and must be padded to the core tree's insertion to meet the 80 ps between the two (run head-a680b7e put five buffers at its root). Each receive tree is local to its slice's south band. The transmit tree enters beside port B and spans the south band, at most about 110 um to either side.

Floorplan
---------

The three ports are vertical slices, A, B and I from west to east, because each port's data runs from the PCS pins on the south edge to the fabric pins on the north edge and back. In each slice the fabric interface lies along the north edge, the receive path and rewriter in the middle, and the receive front end, formatter, elastic buffers and time copy along the south edge beside that port's pins. ``tx_clk`` and ``tx_rst_n`` enter beside port B.

A west column about 40 um wide holds the two statistics SRAMs in its north-west and south-west corners, mirrored so that their pins face east, with the tracker's statistics logic beside them. The column holds 33.25 um of macro, its 2 um halo and a 4 um channel on the east side for the escapes of the macro's 521 signal pins. On the die of run wt-0855 the two macros take 93.6 um of the 167.7 um core height, which leaves a band of 70 um between their halos for the AXI pins, the core and cfg clock entries and the register block. The three slices share the remaining 212.9 um of core width, 71.0 um each. The two pending-copy tables and the pairing engine sit at mid-height on the boundary of slices A and B, the two ring ports they serve. The time base, ``atoll_tx_grid`` and the peer delay engine sit in the middle of the south half, with the three histories beside the engine, stacked 20 um apart. That is the pitch of the top's M8 straps, so each history draws its current from its own stretch of M7 strap between two feed points. Every macro keeps a halo and a channel for its pin escapes, and rows shorter than the tap distance beside a macro are avoided. The east edge has no pins.

Spare cells for metal-only changes are placed at the floorplan, before global placement, one group in each tile of a 9 x 6 grid over the core (tiles of 28.9 x 28.8 um), in the free stretch of row nearest the tile's centre (``flow/spare_cells.tcl``). The two tiles that the statistics SRAMs fill have no room, so the core holds 52 groups. Each group is 8 cells in one row: a TIELOx1 that ties every input of the group, two INVx2, a NAND2x1, a NOR2x1, an AOI22x1, an AO22x1 and a DFFHQNx1. The kit has no 2:1 mux, so the AO22 with one of the inverters on its select serves as one. The flip-flop's clock is on ``core_clk``, so it is a clocked sink of that tree, ready for a change in the core domain, and it is a plain flip-flop that stays off the chains. All outputs are open. The cells are fixed, and the combinational ones and the tie nets are dont_touch, so no repair moves, resizes or removes them. The 416 cells take 47.0 um2, 0.1% of the core, and the utilization of the release run head-6e72215 is 54.0% with them and 53.9% without. The floorplan picture marks each group.

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 40

   * - Edge
     - Pins
     - Count
     - Pitch available
   * - north
     - ``fab_*`` of the three ports, ``fab_time_load``
     - 1,141
     - 380 per slice on 71.0 um, 0.19 um a pin
   * - south
     - ``pcs_*``, the three receive clocks and resets, ``tx_clk``, ``tx_rst_n``
     - 440
     - 146 per slice, 0.49 um a pin
   * - west
     - ``axi_*``, ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``
     - 143
     - 0.49 um a pin in the 70 um band

Power grid
----------

The grid uses M1 and M2 rails, M5 straps every 5.4 um, M6 straps every 2.7 um, macro grids on M5 over the SRAMs' M4 supply pins, and M7 straps every 10.8 um on which the top's M8 lands. Sign-off's drop analysis takes an SRAM's current at the middle of each of its M4 pin strips, so the M6 pitch is half the M5 pitch. The three link delay histories draw the most current for their size (6.65 mA per rail each in the workload), so they have a grid of their own: a pair of 0.504 um M5 straps astride the middle of their pin strips and ten more pairs at 1.152 um, each landing with an eight-cut V4 array, M6 straps over every pin pair at 0.768 um, and one more full-height M7 pair of the core grid straddling the history column. Signals route on M2 to M7. Static IR drop is at most 1.0% per rail in the block, with each SRAM counted at 1.5 mW, which leaves the top at least 1.0% of the 2% limit, as the integration notes set out. Cells are RVT by default, with LVT and SLVT where timing needs them, and SLVT stays at or below 35% of the cells.

Scan
----

Scan is mux-D with ASAP7 SDFH flip-flops, swapped in after the floorplan and stitched by location after the first global placement into 8 chains. Each chain stays in one clock domain, so core_clk takes three chains and each other domain one. No chain ends on a synchronizer's first stage, and chain lengths within a domain are balanced. Clock gates take ``scan_en`` on their test enable, and ``scan_mode`` holds every synchronized reset released. ``scan_out`` is held low in the functional mode. The chains are stitched after placement, so ``scan_out`` is tied low in the RTL.

``scan_en`` reaches the enables of the 24,897 scan flip-flops and the test enables of the 36 clock gates through a planned buffer tree, which the flow builds right after stitching (``flow/scan_enable_tree.tcl``). The loads are cut across the wider side of their spread into groups of at most 32, and each group gets a leaf buffer at its centre. The leaves are grouped the same way by at most 16, and so on up to one root, which the port drives. Every enable is thus four buffers from the pin. The tree is dont_touch, because the repairs time only the functional mode, where ``scan_en`` is constant and the repairs would otherwise rebuild it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Level
     - Cell
     - Buffers
     - Fan-out
   * - root
     - BUFx12f_ASAP7_75t_R
     - 1
     - 4
   * - first branch
     - BUFx12f_ASAP7_75t_R
     - 4
     - up to 13
   * - second branch
     - BUFx12f_ASAP7_75t_R
     - 49
     - up to 16
   * - leaf
     - BUFx4_ASAP7_75t_R
     - 780
     - up to 32 enables

The shift mode times ``scan_en`` as a live input with the 2.0 ns budget against each chain's clock, and with it every functional path as a capture path at the 5 ns shift period. Each domain's registers keep their hold check against their own clock's delay, and against the other clocks' delays only setup is timed. In ``shift`` the 800 ps bound of the handshake crossings between core_clk and the link clocks starts at registers, so that it does not take in ``scan_en``, which starts at a port. In the release run head-6e72215 the tree meets setup with 2.27 ns to spare at SS and hold with 94.6 ps at FF (``make scan-enable-report``, which fails if any enable is missed, lies at another depth, or misses its slack).

Metal change of release 1.2
---------------------------

Release 1.2 (commit 433ffa5) adds bit 4 of IRQ_STATUS and IRQ_ENABLE (a pending Sync copy expired without its partner, as the interface document describes) as a metal-only change of the release 1.1 layout. The base layers of release 1.1 stay exactly as they are. At that commit make rebuilds the release 1.1 database from its unchanged RTL and scripts, and the change is a scripted stage on that database (``flow/metal_eco.tcl``). The RTL and bench of release 1.2 are those of release 1.1 with the patches of ``eco/`` applied to a copy, and the patched RTL is synthesized only as the reference for equivalence.

The two new register bits live in spare DFFHQNx1 flip-flops, which have no reset pin and only an inverted output. Each bit is therefore cleared through its data input in every core cycle in which the synchronized core reset is asserted, and its output is inverted again by a spare inverter. The interface places every register in the core domain and resets registers only with the core, and the synchronized core reset lasts at least two core cycles, so the bits are cleared at every reset that can clear a register, whatever state the flip-flops power up in. A reset of cfg_clk alone leaves them, like every other register. The new logic follows the existing bits exactly. The registered expiry event that SYNC_EXPIRED counts sets bit 4, a W1C write with byte strobe 0 clears it, and the event wins over a clear in the same cycle. The bit joins the OR of the ``irq`` register through the factor that bits 2 and 3 feed, so ``axi_irq`` keeps its latency, and both bits join the read multiplexer at read_value[4].

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Group
     - Cells used
     - Function
   * - 39
     - DFFHQNx1, AO22x1, AOI22x1, 2 INVx2, NAND2x1, NOR2x1
     - IRQ_STATUS[4] with its set, clear and reset, the IRQ_STATUS read select, and the inverse of the bits 2 and 3 factor of ``irq``
   * - 38
     - DFFHQNx1, AO22x1, AOI22x1, 2 INVx2, NAND2x1
     - IRQ_ENABLE[4] with its write and reset, the IRQ_ENABLE read select, and the factor of ``irq`` that bits 2 to 4 now feed
   * - 37
     - INVx2, NAND2x1
     - bit 4 of the selected register, and bit 4 of the write data again from its register for the wire to group 39
   * - 36
     - AO22x1
     - read_value[4] loads that bit beside its former value

Groups 38 and 39 lie 10 to 30 um from the interrupt registers and group 36 beside read_value[4]. ``flow/metal_eco_changes.tcl`` lists every cell with its new function and nets. Where an existing signal has several buffered copies, the copy is taken whose wire stays on M4 and below. The existing inverter of bit 4 of the write data (INVx1) missed the 320 ps slew limit at SS once its net also reached group 39, so a spare inverter of group 37 drives that wire from the register's output instead. The 16 cells leave 49 AO22x1, 50 AOI22x1, 99 INVx2, 49 NAND2x1, 51 NOR2x1 and 50 DFFHQNx1 spare in 52 groups.

Only the nets whose pins change are routed again: the 16 new nets, the 12 existing nets that gain a load or lose a pin, and the tie nets of the four groups. The router moves neighbouring wires to make way, so for the route every other net is held as special wiring in its place, and only the wiring of the 32 touched nets is taken into the release 1.1 DEF (``flow/metal_eco_splice.py``). The touched nets are routed on M2 to M4, the layers that the nets they replace used, and sign-off's frozen check holds every other layer, every cell, the pins, the outline and the clock trees to release 1.1. The new flip-flops are plain spare flip-flops, so they stay off the scan chains, which are unchanged. The integration notes give what that costs in test coverage.

After release 1.2 the patches are part of the sources, and the next layout is made from them. Bit 4 of both registers is an ordinary register bit there, reset synchronously with bits 3 to 0 and updated by the same expressions, so the function is that of the interface document. The synthesis of these sources was proved equivalent to release 1.2's patched RTL (``make equiv-fold``, run head-7e3e342). The metal-change stage stays in the flow for the next metal-only change, and it runs only with a table of changes given (``ECO_CHANGES``). ``flow/metal_eco_changes.tcl`` keeps release 1.2's table, whose function the sources now hold.

Core clock grades
-----------------

The block is specified at 1.125 GHz, and a 1.25 GHz grade is planned: core_clk at 800 ps and cfg_clk at 1,600 ps, half of core_clk and edge-aligned, with the receive and transmit clocks, the outline, the pins, the port budgets in ns and every other target unchanged. A build selects its grade by its design description, whose file list names one grade package: ``design.json`` names ``rtl/atoll_grade_1125.sv`` and ``design_1g25.json`` names ``rtl/atoll_grade_1250.sv``. Both files declare ``atoll_grade_pkg``, and nothing else in the RTL differs between the grades. The package gives the reset values of the increment, PDELAY_INTERVAL and SYNC_EXPIRY, so a block of either grade keeps nominal time from a reset with no register written. The limits that are counted in cycles shrink with the period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Increment reset value, ns and fraction
     - 0x0_E38E_38E4
     - 0x0_CCCC_CCCD
   * - PDELAY_INTERVAL reset value, 1 s
     - 1,098,632
     - 1,220,703
   * - SYNC_EXPIRY reset value, 10 ms
     - 10,986
     - 12,207
   * - Receive latency limit, 3 rx + 6 core cycles
     - 13.01 ns
     - 12.48 ns
   * - Transmit latency limit, 9 core + 5 tx cycles
     - 20.80 ns
     - 20.00 ns
   * - Fabric port budget left inside the block
     - 449 ps
     - 360 ps
   * - Design description
     - ``design.json``
     - ``design_1g25.json``
   * - Func constraints
     - ``constraints/atoll_tc_func.sdc``
     - ``constraints/atoll_tc_func_1g25.sdc``
   * - Sign-off configuration
     - ``signoff/atoll_tc.toml``
     - ``signoff/atoll_tc_1g25.toml``
   * - Build folder (``make GRADE=...``)
     - ``build/atoll_tc`` (1125, the default)
     - ``build/atoll_tc_1g25`` (1250)
   * - Compensation table for the bench
     - ``tests/cases/atoll_compensation.svh``
     - ``tests/cases/grade_1g25/atoll_compensation.svh``

The interval reset values are the whole ticks of 1,024 core cycles in 1 s and 10 ms, rounded down, and the increment is 2^32 times the period in ns, rounded. The shift mode, the scan chains, the floorplan, the spare groups and the power grid are shared, and so are the two sign-off configurations' macros, scan ports, crossings and allowances, which stand in ``signoff/atoll_tc.common.toml``. The 1.25 GHz grade's limits are locked beside those of 1.125 GHz.

The testbench instantiates the block without parameters and reads no grade from the RTL. It runs at the core period that it is given and takes every figure that depends on it from that period, the reset increment among them, so each grade is tested at its own values and a block built for the other grade fails. The register block's unit bench checks the reset values of each grade's package. The 1.125 GHz synthesis of these sources was proved equivalent to release 1.2's patched RTL after the change (``make equiv-fold``, runs/runs.rst).

At 1.25 GHz the transmit latency limit of 9 core and 5 transmit cycles (20.00 ns) lies below the fixed latency L of 20.48 ns, and a bench run with a longer burst than sign-off's exceeded it by 0.125 ns. A 1.25 GHz release must change the limit or L (design review, F6).

Design review F3 was the reason for the grade package. Before it, a 1.25 GHz block whose core alone was reset restarted with the 1.125 GHz increment, ran 111,111 ppm fast, and the capture-and-adjust repair of the interface document could not bring it back. The 1.25 GHz layout of these sources (``make gds-1g25``, run grade-c769a7d) is a baseline with no change for speed. After routing it misses setup at SS by 15.8 ps on 23 endpoints in sign-off's timing, all behind the read of the Sync tracker's pending table B, and meets hold (design review, F7). Its record gives its slack after placement, after the clock trees and after routing by the endpoint classes of the placed trial.

Sign-off
--------

The installed sign-off command judges the design. Its crossings check requires a listed scheme for every crossing above (two-flop synchronizers, Gray pointers, the grid's held bundle with its toggle and the reset synchronizers), its exceptions check requires a written reason on every maximum-delay constraint, and its clocks check looks at the arrival at port registers near the mean. The line rate and the timestamp error figures come from the testbench's workload run and are judged by its goals check. The Gray-bus limits and the latencies are not measured by the command. They come from the project's Gray-bus report (``scripts/gray_report.tcl``) and from the testbench runs.

Limitations
-----------

A block whose core alone was reset restarts with the nominal increment, and only a load applies a staged increment. The capture-and-adjust repair therefore restores the time of that block only while the switch runs the nominal increment. With a trimmed increment the four blocks must be loaded together again.

The adjustment has no fraction, so the repaired block stays within 0.5 ns of the others instead of equal to them.

The peer delay engine takes the turnaround from the Pdelay_Resp alone and uses only one-step responses (twoStepFlag 0), so it measures only against one-step peers (slide 46). A two-step peer's responses and Pdelay_Resp_Follow_Up are ignored, and that port's link delay is not updated.

The Sync verdict is given before the frame ends. A first copy that is later ended with ``_error`` still makes its partner the duplicate, so the fabric may discard both copies of that Sync.

The receive path holds the last word of a Sync at most 8 core cycles after its query. The tracker's unit bench (``atoll_sync_track_tb``, 08:50 UTC) saw verdicts up to 10 core cycles after the query inside bursts of queries. A Sync whose verdict comes later than 8 cycles leaves with neither the selected nor the duplicate flag.

The pending-copy tables compare a 32-bit CRC of the identity, not the identity itself. Two masters whose identities share that CRC, and whose Syncs carry the same sequenceId into the same group within one expiry time, would be paired with each other. A copy whose group already holds four live copies is not stored, so both copies of that Sync are selected (counted in STATS_OVERFLOW).

The compensation table is measured in RTL simulation. Layout offsets are added as the integration notes describe.
