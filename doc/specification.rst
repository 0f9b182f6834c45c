Atoll-TC specification
======================

Atoll-TC is the IEEE 1588 transparent clock of one HSR RedBox. A 25G substation switch holds four of these blocks on one switch fabric. Each block has two ring ports, A and B, and one interlink, I (port indices 0, 1 and 2). Every port is 25GBASE-R, and the PCS outside the block passes one 64-bit word with 8 control bits per cycle of that port's clock.

Frames pass through the block in cut-through. Every frame is timestamped at its start on the way in. On the way out, every event message gets its residence time added to the correction field, a peer-to-peer Sync also the link delay of the port it entered by, and the frame check sequence is regenerated. The block also runs the peer delay exchange on every port and pairs the two copies of each Sync that arrive from the two ring directions, marking one as selected and the other as duplicate. This is the peer-to-peer, one-step form of a doubly attached transparent clock (IEC 62439-3 PTP profile slides, slides 77 and 78), with the copy selected at reception because a cut-through clock cannot choose a port once it has started sending (slide 83).

The block is one flat level, ``atoll_tc``, in ASAP7 at a 1.125 GHz core clock, with about 50,000 placed cells and seven SRAM macros. The ports, stream formats, registers and every rule that can be seen from outside are given in the Atoll-TC interface document. What chip integration needs is in the Atoll-TC integration notes.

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
     - Registers the PCS word, finds /S/ in lane 0 or 4, looks one word ahead for /T/, samples the synchronized time count in the /S/ cycle and writes one entry per PCS word into the receive buffer. Drops a frame that finds no room.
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
     - Accepts ``fab_tx_X`` and the peer delay engine's frames, assigns each frame its start slot, adds residence time and link delay to the correction field, clears the UDP checksum and regenerates the FCS.
   * - ``atoll_tx_format``
     - 3
     - tx_clk
     - Sends /S/, preamble and SFD exactly at the frame's slot, then the data and /T/, fills with idles, and sends /E/ and /T/ on an abort.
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
     - Measures the transmit slot grid against the time copy and hands the core a slot reference every 1,024 transmit cycles.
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

On the receive side a PCS word is registered by ``atoll_rx_front``, which writes it with its control bits, the sampled count and the start lane into the receive buffer. The entry width is ``RX_ENTRY_WIDTH`` in ``atoll_pkg``, and its tap bits (start flag, lane and count, at ``RX_TAP_LSB``) are reported by the buffer to the core once per entry, as soon as the write becomes visible there. ``atoll_rx_path`` converts the count on that report, so the conversion never waits behind fabric back-pressure and is finished before the frame's first data word is read. The words then pass the realignment, the parser and the skid buffer to ``fab_rx_X``. A Sync from port A or B raises a query to the tracker as soon as its identity and sequence id are parsed, and the verdict is placed in the flags of the last word. Every PTP message is reported at its frame's end to the peer delay engine and the tracker.

On the transmit side the rewriter takes a frame from ``fab_tx_X`` or from the peer delay engine, fixes its start slot and egress time T before accepting the first word, and writes the rewritten words into the transmit buffer. The formatter reads them and starts the frame at its slot number, so neither the egress time nor the gap depends on when the words arrived.

The ingress conversion is

   ingress = now - ((cycle_count - count) mod 2^16) x increment - P x increment + 1.28 ns (lane 4) + INGRESS_COMP

where P x increment removes, to a whole core cycle, the fixed age of the count when the receive side samples it (the re-register beside the destination and two receive cycles of synchronizer). INGRESS_COMP takes the rest, and the testbench's calibration run measures it per port. The local time of a transmit slot S is ``slot_time + (S - slot) x slot_period`` from the latest slot reference, kept with 32 fraction bits of a nanosecond.

Each port has its own parser, rewriter and buffers because a port carries one word per receive cycle with minimum frames back to back, about 2.9 core cycles per word. The workload run measures the line rate of every port and direction, and the lowest must be at least 99.5%.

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

Each domain has its own active-low reset port (``core_rst_n``, ``cfg_rst_n``, ``rx_rst_a_n``, ``rx_rst_b_n``, ``rx_rst_i_n``, ``tx_rst_n``). ``atoll_reset_sync`` passes it through a two-flop synchronizer and gives the domain two signals, ``close`` and ``rst``. ``close`` asserts one cycle before ``rst`` and both release on the same edge. Every boundary valid and ready is a register in the port's clock that drops when ``close`` asserts, so a port is closed one cycle before the logic behind it is reset. All other flip-flops reset synchronously on ``rst``, so that every one can become an ASAP7 scan flop. Each foreign reset is synchronized again into every domain that must see it (the transmit reset into the core, each receive reset into the core, and the core reset into the transmit and receive domains). In scan mode both signals follow the raw port.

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
     - Local time restarts at zero with the nominal increment and ``time_valid`` low. Every register, counter and table is cleared, and the SRAMs are cleared before ``core_ready`` rises. All six buffers are cleared. The fabric ports close and an open ``fab_rx`` frame is left without its last word, because the logic that would end it is in reset (the fabric discards it, see the interface specification). A frame on ``pcs_tx_X`` ends with /E/ /T/ when its buffer closes. The receive front ends drop frames until their buffers reopen. AXI answers as given in the interface specification.
   * - cfg
     - Only the AXI slave is reset. All registers that the core uses are in the core domain, so traffic and timestamps are not affected.
   * - rx_X
     - The front end and the receive buffer of port X are cleared. The core side ends an open ``fab_rx_X`` frame with one word carrying ``_last`` and ``_error`` and then stays idle until the buffer reopens. Frames arriving on ``pcs_rx_X`` meanwhile are lost and not counted. The other ports are not affected.
   * - tx
     - The three formatters and the three transmit buffers are cleared, and ``pcs_tx_X`` carries idles. A frame cut on the wire ends without /T/, which the PCS sends as an error block. In the core each rewriter ends its burst, drains the frame it was accepting (the rest is accepted and dropped, and the frame is counted as an abort) and accepts no new frame until its buffer reopens.

Local time
----------

``atoll_time_base`` keeps local time as {seconds[47:0], nanoseconds[29:0] below 10^9, fraction[31:0]} and adds the increment (4 integer and 32 fraction bits of a nanosecond) on every core edge. The reset value of the increment is 0x0_E38E38E4, which is 0.888888889 ns. Local time is never stepped. It is loaded on ``fab_time_load`` and adjusted once after a core reset, as the interface specification sets out. Time of day is local time plus an offset register and appears only in registers.

All four blocks share core_clk and load the same time and increment on one core edge, so their local times are equal and a frame may leave by another block than the one it entered.

Size
----

The die is a 3:2 rectangle on which the standard cells (without fill) and the seven macros fill 54% of the core. The cell area is an estimate until RTL freeze, when the synthesized count replaces it and the outline is fixed. The estimate of 0.16 um² per placed cell assumes that about a quarter of the cells are scan flip-flops (SDFHx1 is 0.36 um²) and that the rest average 0.09 um².

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Area
   * - 50,000 cells at 0.16 um² (estimate)
     - 8,000 um²
   * - Two 64x256 statistics SRAMs, 33.25 x 46.80 um
     - 3,112 um²
   * - Two 128x64 pending-copy SRAMs, 16.72 x 21.60 um
     - 722 um²
   * - Three 64x28 link delay histories, 14.63 x 6.00 um
     - 263 um²
   * - Placed area
     - 12,098 um²
   * - Core area needed at 54%
     - 22,403 um²
   * - Die 186.73 x 124.47 um (3:2), core inset 1.35 um (five rows) on every side, core 184.03 x 121.77 um
     - 22,410 um², 54.0% at the estimate
   * - Synthesized cells and area, utilization at RTL freeze
     - to be measured

The macros take 18% of the core. The six elastic buffers alone hold about 4,400 flip-flops (8 entries of about 90 bits each).

Latency
-------

The receive path must deliver every fabric word at most 3 receive plus 6 core cycles (13.01 ns) after the receive cycle that completes it, in either lane and for any length. The table counts from the rx_clk edge at which the input register samples the PCS word that completes the fabric word.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Receive stage
     - Clock
     - Planned
     - Measured
   * - Start and end detection with /T/ look-ahead, entry formed
     - rx
     - 1 cycle
     - to be measured
   * - Entry and write pointer registered in the buffer
     - rx
     - 1 cycle
     - to be measured
   * - Gray bus and first synchronizer stage
     - core
     - 0.4 ns + at most 1 cycle
     - to be measured
   * - Second synchronizer stage
     - core
     - 1 cycle
     - to be measured
   * - Buffer read
     - core
     - 1 cycle
     - to be measured
   * - Lane-4 realignment and preamble strip
     - core
     - 1 cycle
     - to be measured
   * - Skid buffer and output register
     - core
     - 1 cycle
     - to be measured
   * - Path without waits (2 rx + 5 core + 0.4 ns)
     -
     - 9.96 ns
     - to be measured
   * - Second fabric word completed in the same receive cycle
     - core
     - + 1 cycle
     - to be measured
   * - Last word of a Sync waiting for the verdict
     - core
     - + 0 to 2 cycles
     - to be measured
   * - Worst case (2 rx + 8 core + 0.4 ns)
     -
     - 12.63 ns
     - to be measured

When a lane-4 frame ends in the first four lanes of a PCS word, that word completes two fabric words, and the second leaves one core cycle after the first. The verdict wait is the hazard in this budget. In a VLAN-tagged Sync that starts in lane 4 (66 bytes), the word after the sequence id is already the last one and follows it by one receive cycle (2.9 core cycles), while the verdict may take 5 core cycles from the query. The budget holds only if the last word waits at most 2 core cycles for it, so the backpressure run must include this case.

The transmit path must start every frame at most 9 core plus 5 transmit cycles (20.80 ns) after the core cycle that accepts its first word. The fixed latency L is 16 slots (20.48 ns). The first word is accepted in the first core cycle in which local time reaches T - L, so the time from acceptance to T lies between L minus one core cycle (19.59 ns) and L, and the pipeline below must fit in 19.59 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Transmit stage
     - Clock
     - Planned
     - Measured
   * - Boundary register accepts the first word
     - core
     - reference edge
     -
   * - Rewriter (slot tag, parser tap, correction, checksum and FCS merge)
     - core
     - 4 cycles
     - to be measured
   * - Entry and write pointer registered in the buffer
     - core
     - 1 cycle
     - to be measured
   * - Gray bus and first synchronizer stage
     - tx
     - 0.4 ns + at most 1 cycle
     - to be measured
   * - Second synchronizer stage
     - tx
     - 1 cycle
     - to be measured
   * - Formatter read and slot compare
     - tx
     - 1 cycle
     - to be measured
   * - Output register launches the word holding /S/
     - tx
     - 1 cycle
     - to be measured
   * - Pipeline (5 core + 4 tx + 0.4 ns)
     -
     - 15.08 ns
     - to be measured
   * - Time available (L minus one core cycle)
     -
     - 19.59 ns
     -

The planned pipeline leaves 4.5 ns, five core cycles, for extra rewriter stages. Because the acceptance instant follows T, the latency is the same for every frame within one core cycle plus one transmit cycle, and it never exceeds L, which is 0.32 ns inside the limit.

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
   * - Measured by the workload run
     - to be measured
     - to be measured

The sampled count changes once per core cycle, so the sampling instant is known to one core cycle (0.889 ns), and the calibration centres it. Only one bit of a Gray count changes at a time, so a sample near a change is one of two adjacent counts. In the layout, however, each bit has its own delay from the re-register, and the bit that changes decides when the count appears to change, so the bit-to-bit skew adds a spread. The egress time is the local time of the start slot, and the grid is measured to well under 0.2 ns (period over 2^16 transmit cycles, phase averaged over 1,024 samples). The correction carries 16 fraction bits, so the egress time is not rounded.

The mean stays near zero because the sampling phase is spread. With equal frequencies the receive period is exactly 2.88 core cycles (72/25), so consecutive receive edges visit 25 phases 35.6 ps apart, and a ±100 ppm offset sweeps all phases. The mean error is then the compensation residue plus at most half a phase step, about 0.07 ns against 0.5 ns. The compensation table comes from simulation of the RTL, which has no wire or clock-tree delay. In silicon, the difference between the core and receive clock insertion and the mean delay of the Gray bus add a fixed offset of up to a few hundred picoseconds per corner, which must be taken from the routed design and added to the table (see the integration notes).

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
     - read data captured (access 240 ps)
     - 889 - 27 - 240 = 622 ps for the wire to the capture register
   * - 3
     - count, sum (48 bits), sum of squares (64 bits, saturating), minimum and maximum (24 bits) and any staged AXI write merged into the write register
     - about 790 ps for a 64-bit add and saturation after clock-to-output and setup
   * - 4
     - write issued
     - 807 ps as in cycle 1
   * - slack
     - all four paths
     - to be measured

A new access to the same table starts only after the write, so a table is busy for four cycles per update once the master's slot is known. Finding the slot takes one read per probe. A ring port can deliver a Sync every 30 core cycles at line rate, while a lookup in a full table may probe all 64 entries. The profile sends Syncs at most 8 times a second per master (slide 32), so the rate matters only for bursts. How many updates may wait in the tracker, and whether one is ever lost, is to be measured.

Gray buses
----------

A Gray bus is safe to sample when its bits' delays differ by less than the interval between two changes. The fastest source changes every core cycle (888.889 ps), so the bit-to-bit skew is limited to 400 ps and the total delay to 800 ps, which also keeps the crossing latency within one core cycle of the synchronizer's own stages. Each bus is constrained with a maximum delay of 0.4 ns from its last launching register, which bounds the skew too. The time count leaves the time base in the middle of the south half and must reach four boundaries along the south edge, so it is re-registered in core_clk beside each destination. The long part of the path is then an ordinary core-to-core path, and the Gray bus itself is a few micrometres long. Every other crossing (single-bit flags, the clearing handshake, the qualified slot reference) is limited to 0.8 ns.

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
     - to be measured
   * - Receive buffer read pointer (3)
     - 4
     - core_clk to rx_clk_X
     - to be measured
   * - Transmit buffer write pointer (3)
     - 4
     - core_clk to tx_clk
     - to be measured
   * - Transmit buffer read pointer (3)
     - 4
     - tx_clk to core_clk
     - to be measured
   * - Time copy (4, with its valid bit)
     - 16 + 1
     - core_clk to rx_clk_X and tx_clk
     - to be measured

The pointers count over 2 x ELASTIC_DEPTH states in an offset Gray code, which changes one bit per step at any even number of states, the wrap included. Depths 6 and 8 use 4-bit pointers (offsets 2 and 0), depths 10 and 12 use 5-bit pointers (offsets 6 and 4).

Elastic buffer depth
--------------------

ELASTIC_DEPTH is 8 and may lie between 6 and 12. In the receive buffer the core reads 2.88 times faster than the port writes, so a frequency offset cannot build up occupancy there. What the writer sees as used is set by the pointer round trip. An entry written at an rx edge is visible to the core after the Gray bus and two core stages (at most 2.18 ns), is read one core cycle later (3.07 ns), and its release reaches the writer after the bus and two receive stages, three receive edges after the write. The writer therefore sees three entries in use while a frame streams, four if a synchronizer resolves late. A frame needs two free entries at its /S/, so six entries are the minimum and eight leave two spare.

In the transmit buffer the rewriter paces its writes by the measured slot grid, so entries enter at the transmit rate whatever the offset. Without the grid a 100 ppm offset would move a burst by 10 ns, four entries, in 100 us. The formatter needs a word visible about three transmit cycles before it is sent, and the release takes one more, so four entries are in use and eight leave four to absorb early fabric words. The crossing latency depends on the synchronizers, not on the depth, so a deeper buffer only adds area. Each step of two entries adds about 1,100 flip-flops (two entries of about 90 bits in six buffers), about 400 um² or 5% of the cell area.

Clock trees
-----------

Every clock must reach its registers within 350 ps, with at most 80 ps of skew within each domain and between core_clk and cfg_clk. The port budgets count from the mean clock arrival, and the chip balances its trees to the block's, so the insertion delay is what the top must match. The core tree enters at the west edge in the band between the statistics SRAMs and must reach every register, every rewriter and all seven SRAM clock pins (25 fF each, about as much as 50 flip-flops). The farthest sink, in the north-east or south-east corner, is about 250 um away along the routes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Segment of the core tree
     - Allocation
     - Measured
   * - Entry buffer at the west edge
     - 30 ps
     - to be measured
   * - Trunk across the die
     - 100 ps
     - to be measured
   * - Distribution levels (four, fanout about 8)
     - 150 ps
     - to be measured
   * - Clock gate and leaf
     - 50 ps
     - to be measured
   * - Reserve
     - 20 ps
     -
   * - Insertion delay and skew per clock
     - 350 ps, 80 ps
     - to be measured

The cfg tree serves only the AXI slave in the west band, so it is short and must be padded to the core tree's insertion to meet the 80 ps between the two. Each receive tree is local to its slice's south band. The transmit tree enters beside port B and spans the south band, at most about 95 um to either side.

Floorplan
---------

The three ports are vertical slices, A, B and I from west to east, because each port's data runs from the PCS pins on the south edge to the fabric pins on the north edge and back. In each slice the fabric interface lies along the north edge, the receive path and rewriter in the middle, and the receive front end, formatter, elastic buffers and time copy along the south edge beside that port's pins. ``tx_clk`` and ``tx_rst_n`` enter beside port B.

A west column about 40 um wide holds the two statistics SRAMs in its north-west and south-west corners, mirrored so that their pins face east, with the tracker's statistics logic beside them. The column holds 33.25 um of macro, its 2 um halo and a 4 um channel on the east side for the escapes of the macro's 521 signal pins. The two macros take 93.6 um of the 121.8 um core height, which leaves a band of 24 um between their halos for the AXI pins, the core and cfg clock entries and the register block. The two pending-copy tables and the pairing engine sit at mid-height on the boundary of slices A and B, the two ring ports they serve. The time base, ``atoll_tx_grid`` and the peer delay engine sit in the middle of the south half, with the three histories beside the engine. Every macro keeps a halo and a channel for its pin escapes, and rows shorter than the tap distance beside a macro are avoided. The east edge has no pins.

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
     - 380 per slice on 48 um, 0.13 um a pin, every second or third M5 track
   * - south
     - ``pcs_*``, the three receive clocks and resets, ``tx_clk``, ``tx_rst_n``
     - 440
     - 146 per slice, 0.33 um a pin on M5
   * - west
     - ``axi_*``, ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``
     - 143
     - 0.17 um a pin in the 24 um band, about every third M4 track

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, macro grids on M5 over the SRAMs' M4 supply pins, and M7 straps on which the top's M8 lands. Signals route on M2 to M7. Static IR drop is at most 2% per rail, with each SRAM counted at 1.5 mW, and the limit is shared with the top as the integration notes set out. Cells are RVT by default, with LVT and SLVT where timing needs them, and SLVT stays at or below 35% of the cells.

Scan
----

Scan is mux-D with ASAP7 SDFH flip-flops, swapped in after the floorplan and stitched by location after the first global placement into 8 chains. Each chain stays in one clock domain, so core_clk takes three chains and each other domain one. No chain ends on a synchronizer's first stage, and chain lengths within a domain are balanced. Clock gates take ``scan_en`` on their test enable, and ``scan_mode`` bypasses the reset synchronizers. ``scan_out`` is held low in the functional mode.

Sign-off
--------

The installed sign-off command judges the design. Its crossings check requires a listed scheme for every crossing above (two-flop synchronizers, Gray pointers, the qualified slot reference and the reset synchronizers), its exceptions check requires a written reason on every maximum-delay constraint, and its clocks check looks at the arrival at port registers near the mean. The line rate and the timestamp error figures come from the testbench's workload run and are judged by its goals check. The Gray-bus limits and the latencies are not measured by the command. They come from the project's Gray-bus report (``scripts/gray_report.tcl``) and from the testbench runs.

Limitations
-----------

A block whose core alone was reset restarts with the nominal increment, and only a load applies a staged increment. The capture-and-adjust repair therefore restores the time of that block only while the switch runs the nominal increment. With a trimmed increment the four blocks must be loaded together again.

The adjustment has no fraction, so the repaired block stays within 0.5 ns of the others instead of equal to them.

The peer delay engine takes the turnaround from the Pdelay_Resp alone, so it measures correctly only against one-step peers (slide 46). A two-step peer's Pdelay_Resp_Follow_Up is not used. Its t1 is the request's slot time without EGRESS_COMP, while t4 includes INGRESS_COMP, so the link delay comes out high by half the port's EGRESS_COMP.

The Sync verdict is given before the frame ends. A first copy that is later ended with ``_error`` still makes its partner the duplicate, so the fabric may discard both copies of that Sync.

The compensation table is measured in RTL simulation. Layout offsets are added as the integration notes describe.
