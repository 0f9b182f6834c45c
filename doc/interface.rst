Atoll-TC interface
==================

``atoll_tc`` has three Ethernet ports, each with a PCS interface toward its SerDes and a pair of fabric streams, and in addition a time load input, an AXI4-Lite configuration port, clocks, resets and scan. X in a port name stands for a, b or i, the ports with index 0, 1 and 2. Every budget is an external delay counted from the mean arrival of the port's clock at the block's registers, with a minimum (hold) delay of 0. Every fabric and AXI port is registered at the boundary. Inputs are driven by the equivalent of a BUFx4 cell and outputs see 10 fF.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 5 10 9 10 36

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - west
     -
     - core clock, 888.889 ps
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     -
     - core reset, active low
   * - ``cfg_clk``
     - 1
     - in
     -
     - west
     -
     - configuration clock, 1777.778 ps, rising edges aligned with core_clk
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - west
     -
     - configuration reset, active low
   * - ``tx_clk``
     - 1
     - in
     -
     - south
     -
     - transmit clock of all three ports, beside port B
   * - ``tx_rst_n``
     - 1
     - in
     - async
     - south
     -
     - transmit reset, active low, beside port B
   * - ``rx_clk_X``
     - 1
     - in
     -
     - south
     -
     - receive clock recovered on port X
   * - ``rx_rst_X_n``
     - 1
     - in
     - async
     - south
     -
     - receive reset of port X, active low
   * - ``pcs_rx_X_data``
     - 64
     - in
     - rx_clk_X
     - south
     - 1.0 ns
     - receive word, byte k in bits [8k+7:8k]
   * - ``pcs_rx_X_ctrl``
     - 8
     - in
     - rx_clk_X
     - south
     - 1.0 ns
     - bit k set when byte k is a control character
   * - ``pcs_tx_X_data``
     - 64
     - out
     - tx_clk
     - south
     - 1.0 ns
     - transmit word
   * - ``pcs_tx_X_ctrl``
     - 8
     - out
     - tx_clk
     - south
     - 1.0 ns
     - transmit control flags
   * - ``fab_rx_X_data``
     - 64
     - out
     - core_clk
     - north
     - 440 ps
     - received frame, 8 bytes a word, first byte in bits [7:0]
   * - ``fab_rx_X_keep``
     - 8
     - out
     - core_clk
     - north
     - 440 ps
     - valid bytes, all ones except on the last word
   * - ``fab_rx_X_last``
     - 1
     - out
     - core_clk
     - north
     - 440 ps
     - last word of the frame
   * - ``fab_rx_X_error``
     - 1
     - out
     - core_clk
     - north
     - 440 ps
     - with ``_last``, the frame must be discarded
   * - ``fab_rx_X_ts``
     - 80
     - out
     - core_clk
     - north
     - 440 ps
     - ingress time {seconds[47:0], nanoseconds[31:0]}, with the first word
   * - ``fab_rx_X_link_delay``
     - 32
     - out
     - core_clk
     - north
     - 440 ps
     - filtered link delay of port X, ns x 2^16, with the first word
   * - ``fab_rx_X_flags``
     - 4
     - out
     - core_clk
     - north
     - 440 ps
     - frame flags, with the last word
   * - ``fab_rx_X_valid``
     - 1
     - out
     - core_clk
     - north
     - 440 ps
     - word valid
   * - ``fab_rx_X_ready``
     - 1
     - in
     - core_clk
     - north
     - 440 ps
     - fabric accepts the word
   * - ``fab_tx_X_data``
     - 64
     - in
     - core_clk
     - north
     - 440 ps
     - frame to send, 8 bytes a word, first byte in bits [7:0]
   * - ``fab_tx_X_keep``
     - 8
     - in
     - core_clk
     - north
     - 440 ps
     - valid bytes, all ones except on the last word
   * - ``fab_tx_X_last``
     - 1
     - in
     - core_clk
     - north
     - 440 ps
     - last word of the frame
   * - ``fab_tx_X_error``
     - 1
     - in
     - core_clk
     - north
     - 440 ps
     - with ``_last``, the frame must not be delivered intact
   * - ``fab_tx_X_ts``
     - 80
     - in
     - core_clk
     - north
     - 440 ps
     - ingress time the frame carries, with the first word
   * - ``fab_tx_X_link_delay``
     - 32
     - in
     - core_clk
     - north
     - 440 ps
     - ingress link delay the frame carries, with the first word
   * - ``fab_tx_X_valid``
     - 1
     - in
     - core_clk
     - north
     - 440 ps
     - word valid
   * - ``fab_tx_X_ready``
     - 1
     - out
     - core_clk
     - north
     - 440 ps
     - block accepts the word
   * - ``fab_time_load``
     - 1
     - in
     - core_clk
     - north
     - 440 ps
     - common time load pulse of the four blocks
   * - ``axi_awaddr``
     - 16
     - in
     - cfg_clk
     - west
     - 980 ps
     - write byte address
   * - ``axi_awprot``
     - 3
     - in
     - cfg_clk
     - west
     - 980 ps
     - ignored
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
     - cfg_clk
     - west
     - 980 ps
     - write address handshake
   * - ``axi_wdata``
     - 32
     - in
     - cfg_clk
     - west
     - 980 ps
     - write data
   * - ``axi_wstrb``
     - 4
     - in
     - cfg_clk
     - west
     - 980 ps
     - byte strobes
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
     - cfg_clk
     - west
     - 980 ps
     - write data handshake
   * - ``axi_bresp``
     - 2
     - out
     - cfg_clk
     - west
     - 980 ps
     - write response, OKAY or SLVERR
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
     - cfg_clk
     - west
     - 980 ps
     - write response handshake
   * - ``axi_araddr``
     - 16
     - in
     - cfg_clk
     - west
     - 980 ps
     - read byte address
   * - ``axi_arprot``
     - 3
     - in
     - cfg_clk
     - west
     - 980 ps
     - ignored
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
     - cfg_clk
     - west
     - 980 ps
     - read address handshake
   * - ``axi_rdata``
     - 32
     - out
     - cfg_clk
     - west
     - 980 ps
     - read data
   * - ``axi_rresp``
     - 2
     - out
     - cfg_clk
     - west
     - 980 ps
     - read response, OKAY or SLVERR
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
     - cfg_clk
     - west
     - 980 ps
     - read data handshake
   * - ``axi_irq``
     - 1
     - out
     - cfg_clk
     - west
     - 980 ps
     - interrupt, OR of the enabled status bits, registered in cfg_clk
   * - ``scan_en``
     - 1
     - in
     - all
     - west
     - 2.0 ns in shift
     - scan shift enable, also the clock gates' test enable, 0 in the functional mode
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     -
     - test mode, holds every synchronized reset released, 0 in the functional mode
   * - ``scan_in``
     - 8
     - in
     - chain's clock
     - west
     - 2.0 ns in shift
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - chain's clock
     - west
     - 2.0 ns in shift
     - scan chain outputs, low in the functional mode

PCS words
---------

Byte k of a word is ``data[8k+7:8k]`` and is sent on the wire k-th. ``ctrl[k]`` set marks a control character in lane k. The characters used are idle (0x07), start /S/ (0xFB, in lane 0 or lane 4 only), terminate /T/ (0xFD, in the lane after the last byte, possibly lane 0 of the next word) and error /E/ (0xFE).

A lane-0 start word is FB 55 55 55 55 55 55 D5 with ctrl 0x01, and the frame's first byte (the destination address) is byte 0 of the next word. A lane-4 start word carries FB 55 55 55 in lanes 4 to 7 with ctrl bit 4 set, while lanes 0 to 3 hold idles or the end of the previous frame. The next word then holds 55 55 55 D5 in lanes 0 to 3 and the frame's first four bytes in lanes 4 to 7.

Receive rules
~~~~~~~~~~~~~

The ingress reference plane is the rx_clk_X rising edge at which the input register samples the word holding /S/, plus 1.28 ns when /S/ is in lane 4. The PCS cannot be stopped. A frame is delivered on ``fab_rx_X`` unless one of these applies:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Case
     - Outcome
     - Counted in
   * - fewer than 2 free buffer entries at the frame's /S/
     - dropped whole
     - RX_DROPPED
   * - the buffer fills during the frame
     - the remaining words are dropped and the frame is ended with ``_error`` as soon as there is room
     - RX_OVERFLOW
   * - /E/ inside the frame, or a frame shorter than 64 bytes
     - ended with ``_error``
     - RX_FRAMES
   * - PTP event message while ``time_valid`` is 0
     - ended with ``_error``
     - RX_FRAMES, RX_EVENTS
   * - the frame starts while CONTROL.port_enable of the port is 0
     - dropped whole
     - none

The block does not check the incoming FCS on receive. It passes the FCS to the fabric as the frame's last four bytes.

Transmit rules
~~~~~~~~~~~~~~

A slot is 4 bytes (1.28 ns). Slot 2c is lane 0 and slot 2c+1 is lane 4 of transmit cycle c. The egress reference plane is the tx_clk rising edge at which the block launches the word holding /S/ on ``pcs_tx_X_*``, plus 1.28 ns for lane 4, and a frame's egress time T is the local time of its start slot. The formatter sends /S/ with preamble and SFD exactly at the frame's slot, then the data and /T/, and idles between frames. It never sends idles inside a frame. An abort, or an empty buffer inside a frame, gives /E/ followed by /T/.

Frames leave back to back with a minimum gap of 12 bytes and the deficit idle count. A frame that continues a burst starts at the previous start slot plus (previous length + 8 + 12) / 4 slots, rounded by the deficit idle count. With r = (length + 20) mod 4, the slot count rounds down and the deficit grows by r when r <= 3 - deficit. Otherwise it rounds up and the deficit shrinks by 4 - r. The length is that of the frame as sent, FCS included, and the deficit is 0 at the start of each burst.

Fabric streams
--------------

A frame on either stream runs from the destination address through the FCS inclusive, 8 bytes a word, first byte in bits [7:0]. ``_keep`` is all ones except on the last word, where it is contiguous from bit 0. The last word of a frame that carries ``_error`` may have ``_keep`` 0. A word moves on a core_clk edge at which ``_valid`` and ``_ready`` are both high. ``_ts`` and ``_link_delay`` are valid with the first word, ``_flags`` and ``_error`` with the last. While ``fab_rx_X_valid`` is high and ``fab_rx_X_ready`` low, the block holds the word unchanged.

fab_rx
~~~~~~

``fab_rx_X_ts`` is the ingress time, in local time, rounded to the nanosecond, as {seconds[47:0], nanoseconds[31:0]} with the nanoseconds below 10^9 (a rounding that reaches 10^9 carries into the seconds). ``fab_rx_X_link_delay`` is the filtered link delay of port X (LINK_DELAY) when the first word is sent. Fabric back-pressure never changes a timestamp, and the buffer never overwrites. Every word leaves at most 3 receive plus 6 core cycles after the receive cycle that completes it.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - ``fab_rx_X_flags``, valid with the last word
   * - 0
     - PTP event message (messageType 0 to 3)
   * - 1
     - Pdelay_Req, Pdelay_Resp or Pdelay_Resp_Follow_Up, which the peer delay engine has consumed. The frame is still delivered and the fabric drops it, because peer delay messages belong to one link (IEC 62439-3 PTP profile slides, slide 50).
   * - 2
     - selected copy of a Sync (ports A and B only)
   * - 3
     - duplicate copy of a Sync (ports A and B only)

fab_tx
~~~~~~

``fab_tx_X_ts`` and ``fab_tx_X_link_delay`` are the values that the fabric carried with the frame from its ingress port, in any of the four blocks. Only the nanoseconds of ``fab_tx_X_ts`` are read: the residence time is the egress time minus the ingress time modulo one second, so a frame must leave within one second of its ingress. For a frame that starts at slot S, ``fab_tx_X_ready`` rises for the first word in the core cycle after the transmit grid has published slot S - 16, which is L = 16 slots (20.48 ns) before the frame, and it is low at a frame's start until then. The grid publishes a slot up to one core cycle before the slot starts. Later words are accepted as the buffer has room. The latency from acceptance to /S/ is therefore the same for every frame within one core cycle plus one transmit cycle, and at most 9 core plus 5 transmit cycles.

A frame starts a new burst when nothing is being sent or when its first word is not offered (valid) by the acceptance time of the continuing slot. It may also start a new burst when the previous frame's last word was accepted less than 8 core cycles before that acceptance time. A new burst starts at the first slot that is at least L after the current local time and at or after the end of the previous frame plus the minimum gap. After an abort that end is taken as if the word that the abort replaced held eight bytes.

Each later word has a deadline, the last core cycle at which it can still reach the formatter in time. When a word misses it, the rewriter aborts the frame. The formatter ends it with /E/ and /T/, the rest of the frame is accepted and dropped, TX_ABORTS counts it, and the burst ends. An abort takes the place of one word of the frame: /E/ in each of that word's bytes and /T/ after them, so a frame's abort never ends later than the frame would have, and a frame whose first word was accepted before the frame ahead of it was aborted keeps its slot. A frame aborted before its /S/ leaves nothing on pcs_tx and is still counted in TX_ABORTS. A frame whose last word carries ``fab_tx_X_error`` is also ended with /E/ and /T/ and counted in TX_ABORTS. While CONTROL.port_enable of the port is 0, frames are accepted, also before the transmit grid has measured, at least as fast as the port's line rate (the frame length plus 20 bytes per frame) and dropped without being sent or counted. While ``time_valid`` is 0, every PTP event frame is aborted.

For every PTP event message the rewriter adds T + EGRESS_COMP - ``_ts`` to the correction field, and for a Sync also ``_link_delay``, which is the one-step peer-to-peer correction (slides 39 and 46). It sets the UDP checksum of UDP over IPv4 to zero. It checks the incoming FCS and writes a regenerated one, CRC(modified) xor CRC(original) xor incoming FCS, which is bad exactly when the incoming FCS was bad. TX_BAD_FCS counts the frames whose incoming FCS was bad. All other frames pass unchanged.

Frames of the peer delay engine go out through the same rewriter between fabric frames and take the next slot before a waiting fabric frame. A frame already being accepted is never interrupted.

PTP processing
--------------

The parsers recognize IEEE 1588-2008 messages behind a destination and source address, at most two VLAN tags (0x8100 or 0x88A8) and an HSR tag (0x892F, 6 bytes, followed by the EtherType), carried either at layer 2 (EtherType 0x88F7) or in UDP over IPv4 (EtherType 0x0800, IHL 5 to 15, protocol 17, not a fragment, UDP destination port 319 for event and 320 for general messages). Messages of types 0 to 3 are event messages. For a frame that ends inside its PTP header or inside a Sync's originTimestamp, the flags, counters, statistics and rewriting of the bytes present are free, but its FCS stays good exactly when it came good.

Correction fields and link delays are in ns x 2^16, the correction field signed in 64 bits and the link delay unsigned in 32 bits. Compensation registers are signed 32-bit ns x 2^16.

Peer delay
~~~~~~~~~~

The engine is one-step only. On each port whose CONTROL.pdelay_enable bit is set it sends a Pdelay_Req every PDELAY_INTERVAL x 1,024 core cycles. A request that the rewriter holds back absorbs the interval ticks that pass meanwhile, but the next tick may fall right after it leaves. While port_enable is 0 the engine's frames are dropped like fabric frames. t1 is the request's egress time T as the rewriter reports it plus EGRESS_COMP as sampled at the request's start. The engine answers every Pdelay_Req received on a port, whatever its pdelay_enable bit, with a Pdelay_Resp on the same port, whose correction the rewriter increases by the turnaround T + EGRESS_COMP - t2, where t2 is the request's ingress time rounded to the nanosecond. Up to two answers wait per port, and they go out before the port's own request, unless the rewriter already holds that request. A Pdelay_Req that arrives while two answers wait is not answered. The engine considers only messages received without error whose domainNumber equals DOMAIN.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Pdelay_Req
     - Pdelay_Resp
   * - destination, source address
     - 01-80-C2-00-00-0E, {clock_identity[63:40], clock_identity[23:0]}
     - same
   * - EtherType, versionPTP, messageLength
     - 0x88F7, 2, 54
     - 0x88F7, 2, 54
   * - domainNumber
     - DOMAIN
     - copied from the request
   * - twoStepFlag
     - 0
     - 0
   * - correctionField
     - 0
     - the request's, plus the turnaround
   * - sourcePortIdentity
     - {clock_identity, port index + 1}
     - {clock_identity, port index + 1}
   * - sequenceId
     - one more than the port's previous request
     - copied from the request
   * - logMessageInterval
     - 0x7F
     - 0x7F
   * - body
     - originTimestamp 0
     - requestReceiptTimestamp 0, requestingPortIdentity = the request's sourcePortIdentity
   * - length on the wire
     - 68 bytes and the FCS
     - 68 bytes and the FCS

A Pdelay_Resp received on port p at t4 answers the engine's own request when its twoStepFlag is 0, its requestingPortIdentity is {clock_identity, p + 1}, and its sequenceId is that of the port's latest reported request or of the one before it. A response is matched whatever the port's pdelay_enable bit. The engine keeps t1 of both, so a response that arrives after the next request has left still gives a sample, and each request gives at most one. The sample is ((t4 - t1) - correction) / 2 and is kept in ns with 12 fraction bits in 28 bits. A negative sample, or one of 2^16 ns or more, is discarded. Samples are written round-robin into the port's history from entry 0. LINK_DELAY is the mean of the written entries within 2^-12 ns, and LINK_DELAY_COUNT the number of written entries, saturating at 64. A Pdelay_Resp with twoStepFlag set is ignored, so no link delay is measured against a two-step peer.

Sync pairing
~~~~~~~~~~~~

The tracker pairs the two copies of each Sync (key sourcePortIdentity and sequenceId) arriving on ports A and B. The first copy is selected and the second, arriving on either port, is the duplicate. A copy whose partner does not arrive within SYNC_EXPIRY x 1,024 core cycles expires, and a late partner is then a first copy again. A SYNC_EXPIRY above 16,382 acts as 16,382. SYNC_PAIRED counts the duplicates found, and SYNC_EXPIRED the pending copies removed after their expiry. The verdict is given as soon as the sequence id is parsed, before the frame ends, so a first copy that is later ended with ``_error`` still makes its partner the duplicate. The last word of a Sync waits for the verdict at most 8 core cycles after the query. A verdict that comes later is not used, and the frame then carries neither bit 2 nor bit 3 of ``fab_rx_X_flags``. While CONTROL.sync_enable is 0 every Sync copy is marked selected and no statistics are kept.

Each copy is looked up in the pending-copy table of the other ring port and, when no partner is found there, stored in its own port's table (PENDING_A for port A, PENDING_B for port B). A fold of the identity and the low seven bits of the sequenceId selects a group of four entries, and the lookup compares every live entry of that group. Collisions within a group never lose a pair. A copy whose group in its own table already holds four live copies is not stored. It is selected and counted in STATS_OVERFLOW, and its partner is selected too.

For every Sync copy received without error, the statistics table of its port (STATS_A for port A, STATS_B for port B) is updated with offset = ingress time - (originTimestamp + correction + link delay of that port), in ns, signed, saturated to 32 bits, within one nanosecond. Once the count has saturated, the sum and the sum of squares stay as they are, and the minimum and maximum still follow. A master's entry is found by probing from the hash of its identity, so it may lie at any index. Each table holds 64 masters, and the update for a 65th master is dropped and counted in STATS_OVERFLOW. A probe takes three core cycles, so an update, and the count of a 65th master, is complete at most 64 probes (171 ns) after the frame's last word. Each path takes a Sync at most every sixth core cycle and holds at most two Syncs, the one being applied included. A Sync that finds its path busy is not entered in the statistics and is counted in STATS_OVERFLOW, which can happen while a new master probes a nearly full table.

Time
----

``fab_time_load`` is registered at the boundary. If it is high at core edge n, then on edge n+1 the block copies local time as it was after edge n into CAPTURE_*, and when CONTROL.load_arm is set it also loads {LOAD_SEC, LOAD_NS, fraction 0} and the staged increment and sets ``time_valid``. Local time after edge n+1 then equals the loaded value, and it advances by the increment from edge n+2 on. Without load_arm a pulse only captures. A frame whose /S/ is sampled less than 3 receive plus 6 core cycles before a load may get its ingress time in either time base. After a load or an adjustment, ``fab_tx_X_ready`` stays low at every frame's start until the transmit grid publishes slot times in the new time base, at most 200 slots (256 ns) later, so the egress time T of every frame accepted after the step is in that base. An event frame accepted before the step and started after it may leave with an egress time in neither base (design review, F19), so time is loaded only while no event message is in flight (integration notes, Time load and adjust).

The reset values of the increment, PDELAY_INTERVAL and SYNC_EXPIRY follow the block's core clock grade, so after a core reset the staged and active increment are the grade's nominal increment and both intervals stand for 1 s and 10 ms. Software that keeps these defaults writes none of them after a core reset. It writes the increment, as the period in ns times 2^32, only to trim the rate, and it loads or adjusts time as below. A block that is reset alone keeps nominal rate from the release, so capture and adjust restore its time in either grade.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Grade
     - INCREMENT_NS, INCREMENT_FRAC and the active increment after a core reset
     - PDELAY_INTERVAL (1 s)
     - SYNC_EXPIRY (10 ms)
   * - 1.125 GHz, core_clk 888.889 ps
     - 0, 0xE38E_38E4
     - 1,098,632
     - 10,986
   * - 1.25 GHz, core_clk 800 ps
     - 0, 0xCCCC_CCCD
     - 1,220,703
     - 12,207

A write of ADJUST_NS adds {ADJUST_SEC, ADJUST_NS} once to local time, but only while ``time_valid`` is 0, and then sets ``time_valid``. ADJUST_NS is below 10^9, and a negative adjustment is written as two's complement seconds with a positive nanosecond part (for example, -0.3 s is seconds -1 and 700,000,000 ns). A write while ``time_valid`` is 1 has no effect. Core reset clears ``time_valid``.

Time of day is read through SNAPSHOT, SNAP_* and TOD_* (see Registers). TOD_* is SNAP_* plus the TOD offset as it stands when read. The TOD offset changes nothing else, so time of day can be stepped at any time without affecting a timestamp or correction.

Registers
---------

The configuration interface is an AXI4-Lite slave in cfg_clk in front of the register block in core_clk. Addresses are 16-bit byte addresses and data is 32 bits wide. The two low address bits are ignored and the protection bits are not used. Each of the AW, W and AR channels has a two-entry skid buffer, so a master can have two addresses and two write data words accepted while one transfer is served. The slave serves one transfer at a time. When a complete write (address and data) and a read wait together, reads and writes take turns, and the responses on each channel return in the order of the addresses.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response valid
   * - register read
     - 3 cfg cycles after the AR handshake
   * - register write
     - 3 cfg cycles after the later of the AW and W handshakes
   * - table read of word 0, table write of an entry's highest word
     - as a register access, plus the time that the owner's sequencer takes
   * - back-to-back transfers
     - at most one every 4 cfg cycles while the master keeps its ready signals high

The response is OKAY, or SLVERR with read data 0 for an unmapped address, for a transfer accepted while the core is not ready, and for a transfer in progress when the core stops being ready. A write to a RO register is ignored and answered OKAY, and SNAPSHOT reads as 0. Unused bits read as 0 and ignore writes, and byte strobes are honoured on every RW register. Reset values are those after a core reset, because every register lives in the core domain. Only the slave's own state resets with cfg.

``axi_irq`` is the OR of the five IRQ_STATUS bits that are enabled in IRQ_ENABLE. It is registered in the core and again in cfg_clk, so it follows a change of either register within two core cycles and one cfg cycle. Bit 4 is set in every core cycle in which SYNC_EXPIRED counts an expired copy, so a ring direction that has stopped delivering the partner copies raises the interrupt without SYNC_EXPIRED being polled.

.. list-table::
   :header-rows: 1
   :widths: 10 24 7 12 47

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4154_0100
     -
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [2:0] port_enable (A, B, I), [6:4] pdelay_enable (A, B, I), [8] sync_enable, [12] load_arm
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [0] core_ready, [1] time_valid
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] link delay updated, [1] statistics overflow, [2] transmit abort on any port, [3] receive drop or overflow on any port, [4] pending Sync copy expired. A write clears the bits written as 1 when byte strobe 0 is set.
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] as IRQ_STATUS
   * - 0x0020
     - INCREMENT_FRAC
     - RW
     - 0xE38E_38E4 at 1.125 GHz, 0xCCCC_CCCD at 1.25 GHz
     - staged increment, fraction of a nanosecond
   * - 0x0024
     - INCREMENT_NS
     - RW
     - 0
     - [3:0] staged increment, whole nanoseconds
   * - 0x0028
     - ACTIVE_INCREMENT_FRAC
     - RO
     - 0xE38E_38E4 at 1.125 GHz, 0xCCCC_CCCD at 1.25 GHz
     - increment in use, fraction
   * - 0x002C
     - ACTIVE_INCREMENT_NS
     - RO
     - 0
     - [3:0] increment in use, whole nanoseconds
   * - 0x0030
     - LOAD_SEC_HIGH
     - RW
     - 0
     - [15:0] seconds [47:32] loaded by an armed ``fab_time_load``
   * - 0x0034
     - LOAD_SEC_LOW
     - RW
     - 0
     - seconds [31:0]
   * - 0x0038
     - LOAD_NS
     - RW
     - 0
     - [29:0] nanoseconds
   * - 0x0040
     - CAPTURE_SEC_HIGH
     - RO
     - 0
     - [15:0] local time at the last ``fab_time_load``, seconds [47:32]
   * - 0x0044
     - CAPTURE_SEC_LOW
     - RO
     - 0
     - seconds [31:0]
   * - 0x0048
     - CAPTURE_NS
     - RO
     - 0
     - [29:0] nanoseconds
   * - 0x004C
     - CAPTURE_FRAC
     - RO
     - 0
     - fraction of a nanosecond
   * - 0x0050
     - ADJUST_SEC_HIGH
     - RW
     - 0
     - [15:0] seconds [47:32] of the adjustment
   * - 0x0054
     - ADJUST_SEC_LOW
     - RW
     - 0
     - seconds [31:0]
   * - 0x0058
     - ADJUST_NS
     - RW
     - 0
     - [29:0] nanoseconds. Every write applies the adjustment once.
   * - 0x0060
     - SNAPSHOT
     - WO
     -
     - any write takes a snapshot
   * - 0x0064
     - SNAP_SEC_HIGH
     - RO
     - 0
     - [15:0] snapshot seconds [47:32]
   * - 0x0068
     - SNAP_SEC_LOW
     - RO
     - 0
     - snapshot seconds [31:0]
   * - 0x006C
     - SNAP_NS
     - RO
     - 0
     - [29:0] snapshot nanoseconds
   * - 0x0070
     - TOD_SEC_HIGH
     - RO
     - 0
     - [15:0] time of day seconds [47:32]
   * - 0x0074
     - TOD_SEC_LOW
     - RO
     - 0
     - time of day seconds [31:0]
   * - 0x0078
     - TOD_NS
     - RO
     - 0
     - [29:0] time of day nanoseconds
   * - 0x0080
     - TOD_OFFSET_SEC_HIGH
     - RW
     - 0
     - [15:0] offset seconds [47:32], two's complement over 48 bits with SEC_LOW
   * - 0x0084
     - TOD_OFFSET_SEC_LOW
     - RW
     - 0
     - offset seconds [31:0]
   * - 0x0088
     - TOD_OFFSET_NS
     - RW
     - 0
     - [29:0] offset nanoseconds, written below 10^9
   * - 0x0090
     - PDELAY_INTERVAL
     - RW
     - 1,098,632 at 1.125 GHz, 1,220,703 at 1.25 GHz
     - [31:0] Pdelay_Req interval in units of 1,024 core cycles (1.000 s at reset)
   * - 0x0094
     - SYNC_EXPIRY
     - RW
     - 10,986 at 1.125 GHz, 12,207 at 1.25 GHz
     - [31:0] pending-copy lifetime in units of 1,024 core cycles (10.0 ms at reset)
   * - 0x0098
     - CLOCK_IDENTITY_HIGH
     - RW
     - 0
     - clock identity [63:32]
   * - 0x009C
     - CLOCK_IDENTITY_LOW
     - RW
     - 0
     - clock identity [31:0]
   * - 0x00A0
     - DOMAIN
     - RW
     - 0
     - [7:0] PTP domain number
   * - 0x00A4
     - STATS_OVERFLOW
     - RO
     - 0
     - Syncs not entered in the statistics (a 65th master, or the path busy), and Sync copies not stored because their pending group was full
   * - 0x00A8
     - SYNC_PAIRED
     - RO
     - 0
     - Sync copies paired
   * - 0x00AC
     - SYNC_EXPIRED
     - RO
     - 0
     - pending copies expired

The addresses 0x0014 to 0x001C, 0x003C, 0x005C, 0x007C, 0x008C, 0x00B0 to 0x00FC, 0x0200 to 0x3FFF, 0x5B00 to 0x5FFF and every address from 0x6000 up are unmapped.

SNAPSHOT copies the seconds and nanoseconds of local time in the core cycle in which the write is executed. TOD_* is recomputed from SNAP_* and the TOD offset in every core cycle through two pipeline stages, so it shows a new snapshot or offset two core cycles after the write, before any later transfer can read it. The nanosecond sum is normalized once, so TOD_NS stays below 10^9 only while TOD_OFFSET_NS does.

Each port p has a block of registers at 0x0100 + 0x40 p (0x0100 for A, 0x0140 for B, 0x0180 for I). Offsets 0x38 and 0x3C of each block and the range 0x01C0 to 0x01FF are unmapped. The counters are 32 bits wide and wrap. Each counts every core cycle in which its unit reports the event and shows it two core cycles after the event.

.. list-table::
   :header-rows: 1
   :widths: 10 24 7 12 47

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - INGRESS_COMP
     - RW
     - 0
     - signed ns x 2^16 added to each ingress time of the port
   * - 0x04
     - EGRESS_COMP
     - RW
     - 0
     - signed ns x 2^16 added to each egress time of the port
   * - 0x08
     - LINK_DELAY
     - RO
     - 0
     - filtered link delay, ns x 2^16
   * - 0x0C
     - LINK_DELAY_COUNT
     - RO
     - 0
     - [6:0] written history entries, 0 to 64
   * - 0x10
     - RX_FRAMES
     - RO
     - 0
     - frames delivered on ``fab_rx``, error-marked ones included
   * - 0x14
     - RX_DROPPED
     - RO
     - 0
     - frames dropped whole for lack of room
   * - 0x18
     - RX_OVERFLOW
     - RO
     - 0
     - frames ended with ``_error`` because the buffer filled
   * - 0x1C
     - RX_EVENTS
     - RO
     - 0
     - PTP event messages received
   * - 0x20
     - TX_FRAMES
     - RO
     - 0
     - frames that the rewriter passes whole, engine frames included. An aborted frame counts only in TX_ABORTS, and a frame cut on pcs_tx by a transmit or core reset may also count here
   * - 0x24
     - TX_ABORTS
     - RO
     - 0
     - frames aborted with /E/ and /T/
   * - 0x28
     - TX_BAD_FCS
     - RO
     - 0
     - frames whose incoming FCS was bad
   * - 0x2C
     - PDELAY_REQ_TX
     - RO
     - 0
     - Pdelay_Req frames that the engine hands to the rewriter, dropped, aborted and cut ones included
   * - 0x30
     - PDELAY_RESP_TX
     - RO
     - 0
     - Pdelay_Resp frames that the engine hands to the rewriter, dropped, aborted and cut ones included
   * - 0x34
     - PDELAY_RESP_RX
     - RO
     - 0
     - Pdelay_Resp received without error in DOMAIN, two-step ones included, whichever request it answers

Table windows
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 10 50

   * - Address
     - Name
     - Entries
     - Entry
   * - 0x4000 + 32 e + 4 w
     - STATS_A
     - 64
     - 256 bits as words 0 to 7, word 0 = bits [31:0]
   * - 0x4800 + 32 e + 4 w
     - STATS_B
     - 64
     - as STATS_A
   * - 0x5000 + 8 e + 4 w
     - PENDING_A
     - 128
     - 64 bits as words 0 and 1
   * - 0x5400 + 8 e + 4 w
     - PENDING_B
     - 128
     - as PENDING_A
   * - 0x5800 + 4 e
     - HISTORY_A
     - 64
     - [27:0] link delay sample, ns with 12 fraction bits
   * - 0x5900 + 4 e
     - HISTORY_B
     - 64
     - as HISTORY_A
   * - 0x5A00 + 4 e
     - HISTORY_I
     - 64
     - as HISTORY_A

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Statistics bits
     - Content
   * - [79:0]
     - sourcePortIdentity of the master, its first byte in bits [79:72]
   * - [80]
     - entry in use
   * - [95:81]
     - count of updates, saturating
   * - [143:96]
     - sum of offsets, signed
   * - [207:144]
     - sum of squared offsets, unsigned, saturating
   * - [231:208]
     - minimum offset, signed, saturated to 24 bits
   * - [255:232]
     - maximum offset, signed, saturated to 24 bits

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pending bits
     - Content
   * - [15:0]
     - sequenceId of the copy
   * - [47:16]
     - tag, the CRC-32 of the sourcePortIdentity (IEEE 802.3 polynomial, initial value 0, most significant bit first, no final inversion)
   * - [62:48]
     - deadline, in ticks of 1,024 core cycles
   * - [63]
     - entry in use

An entry matches a lookup when it is in use, its tag and sequenceId equal those of the copy, and its deadline lies ahead of the current tick.

Word w of an entry holds bits [32 w + 31 : 32 w]. Reading word 0 reads the whole entry from the SRAM through its owner's sequencer, stores all 256 bits in a read latch and returns word 0. Reading word w > 0 returns word w of the latch without a request, whichever table or entry the address names, so it returns the entry of the last word-0 read of any table. Writing word w stores it, with its byte strobes, in a 256-bit staging register shared by all tables, and bytes that are not strobed keep their earlier content. Writing the entry's highest word (7 for statistics, 1 for pending copies, 0 for histories) also sends the whole staging register to the owner as a write of the entry that the address names, and the response follows the owner's answer. An entry is therefore written by writing all its words, highest last, with no other table write in between. A core reset clears the read latch and the staging register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - AXI table access and the owner's own access to the same table
     - The AXI request waits, held unchanged, until the owner's sequencer takes it, and is then done atomically between the owner's accesses. The slave serves nothing else meanwhile, and further transfers wait in the skid buffers, whose ready signals drop when they are full. There is no time-out. An AXI read latches one whole entry as it was either before or after any owner update (the order is free), never a mix.
   * - AXI write and a statistics update of the same entry
     - The write is never lost. Afterwards the entry holds the written value, either alone or with that one update applied to it (the order is free).
   * - AXI write of a history entry and the link delay filter
     - LINK_DELAY stays the mean of the written entries as they are held, and the write does not change LINK_DELAY_COUNT.
   * - Both copies of one Sync queried in the same core cycle
     - Exactly one copy is selected and the other is the duplicate. Which port's copy is selected is free. Queries in different cycles are served in arrival order, so the earlier copy is selected.
   * - Partner of a pending copy arriving at its expiry
     - Expiry is counted in ticks of 1,024 core cycles. A partner that arrives within SYNC_EXPIRY x 1,024 core cycles of the first copy is a duplicate, and one that arrives (SYNC_EXPIRY + 1) x 1,024 core cycles or more after it is a first copy. Between the two the outcome is free.
   * - Peer delay engine frame and a fabric frame waiting at one egress
     - The engine frame takes the next slot, and ``fab_tx_X_ready`` for the fabric frame's first word rises at the acceptance time of the slot after it. A frame already being accepted finishes first.
   * - ``fab_time_load`` and a write of the TOD offset
     - Independent. The offset affects only TOD_*, and local time is loaded as described under Time.
   * - ``fab_time_load`` and an ADJUST_NS write
     - On the same core edge the load takes effect and the adjustment is dropped. An adjustment after a load is ignored because ``time_valid`` is 1. An adjustment before an armed load is overwritten by the load.
   * - ``fab_time_load`` and a SNAPSHOT write on the same edge
     - SNAP_* hold local time either just before or just after the load (the order is free).
   * - ``fab_time_load`` and reads of CAPTURE_*
     - A load pulse between reads of the four CAPTURE registers mixes two captures, so software reads them only between pulses.
   * - Write of the TOD offset and reads of TOD_*
     - Each offset register takes effect on its own write, so TOD_* read between the writes of one offset mix old and new parts. A SNAPSHOT and an offset write are independent.
   * - Event and W1C clear of the same IRQ_STATUS bit (bits 0 to 4) in one core cycle
     - The event wins and the bit stays set.
   * - Counter increment and a read of it
     - The read returns the value before or after the increment (the order is free).
   * - Write of a configuration register while frames pass
     - The register changes on the core edge after the write is executed. port_enable, INGRESS_COMP and EGRESS_COMP are sampled at a frame's start, so they take effect from the next frame start and a frame never sees two values. For a received frame, the value is taken between the rx_clk_X edge that samples its /S/ and 3 receive plus 6 core cycles after it. For a transmitted frame, it is taken in the core cycle in which its first word is accepted. pdelay_enable, sync_enable, PDELAY_INTERVAL, SYNC_EXPIRY, CLOCK_IDENTITY and DOMAIN take effect immediately. load_arm, LOAD_* and the staged increment are used only at the next ``fab_time_load``.
   * - Two writes of ADJUST_NS
     - Each write gives one adjustment with the values then held in ADJUST_SEC_* and ADJUST_NS, even with no byte strobe set. Only the first one after a core reset can act, because ``time_valid`` is then 1.

Resets at the ports
-------------------

Every reset port may be asserted at any time, and must be held low for at least 10 ns (about four cycles of the slowest clock, 2.56 ns) so that both sides of each elastic buffer see it. ``close`` of a domain asserts on the second edge of its clock that samples the port low. ``fab_rx_X_valid`` and the AXI ready and response valid signals are low from that edge on, and ``fab_tx_X_ready`` from the next edge, so a handshake can still complete on the second or third edge that samples the port low, but not later. A frame that such a handshake belongs to is completed or ended with an error mark as below. Ports reopen after the release has passed the synchronizer and, for the fabric ports, once ``core_ready`` is high. After a transmit or core reset the transmit grid needs about 8 us to measure again, and until then ``fab_tx_X_ready`` stays low at every frame's start on ports whose port_enable is 1.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - Fabric ports
     - PCS ports
     - AXI
   * - core
     - All valid and ready low until ``core_ready``. An open ``fab_rx`` frame is left without its last word, so the fabric must discard every ``fab_rx`` frame open when core_rst_n asserts. The block cannot tell the rest of a frame cut on ``fab_tx`` from a new frame, so the fabric must offer that frame again from its first word, or drop it.
     - An open ``pcs_tx`` frame ends with /E/ /T/, then idles. Received frames are dropped uncounted.
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low from the first cfg edge after ``core_ready`` falls to the first cfg edge after it rises again. A transfer in progress, or already accepted into a skid buffer, ends with SLVERR and read data 0 and has no effect. A request that reaches the register block after its reset but before ``core_ready`` is refused with SLVERR and has no effect. The first access after ``core_ready`` is served normally. A transfer whose response is raised before the first cfg edge after ``core_ready`` falls keeps that response. One not yet answered then ends with SLVERR.
   * - cfg
     - no effect
     - no effect
     - The ready and response valid signals drop as soon as the cfg side closes, and the slave's state and skid buffers are cleared, so transfers accepted before the reset get no response and the master must be reset with the slave. The registers keep their values. A request already passed to the register block completes there (a write takes effect) and its response is discarded. The ready signals rise one cfg cycle after the reset ends. ``axi_irq`` is low from the fourth cfg_clk edge that samples cfg_rst_n low and follows the enabled status bits again from the first cfg edge after it.
   * - rx_X
     - An open ``fab_rx_X`` frame ends with one word carrying ``_last`` and ``_error``, then ``fab_rx_X_valid`` stays low until the buffer reopens.
     - Frames on ``pcs_rx_X`` are lost and not counted.
     - no effect, and the counters keep counting
   * - tx
     - ``fab_tx_X_ready`` drops on the transmit close seen in the core. A frame being accepted is counted in TX_ABORTS, and its remaining words are accepted and dropped once the buffer has reopened. No new frame is accepted until the grid has measured again. An engine frame in flight ends like a fabric frame. A request held over the reset leaves once the grid has measured, and it is matched like any other.
     - An open ``pcs_tx_X`` frame ends at once with one word holding /E/ and /T/, then idles.
     - no effect, and the counters keep counting

Edges are counted in the clock of the port. Edge 1 is the release edge, the first rising edge of that clock after the reset port has risen. The ports reopen on these edges.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Reset
     - Port
     - Clock
     - Reopens
   * - rx_X
     - ``pcs_rx_X``
     - rx_clk_X
     - A frame whose /S/ is sampled on edge 7 or later is received, and one sampled on edge 5 or earlier is dropped. One sampled on edge 6 may be either, depending on the phase of the release against core_clk.
   * - cfg
     - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - cfg_clk
     - high from edge 4
   * - core
     - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - cfg_clk
     - high from edge 67 when core_rst_n rises in the first half of a cfg_clk cycle, after the SRAMs have been cleared and ``core_ready`` has risen

A core reset clears CONTROL.port_enable, so the receive ports take frames again only once it has been set, and the transmit ports accept frames once the grid has measured again.

Change history
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Change
   * - 1.0, 1.1
     - The register map as above, with bits 0 to 3 in IRQ_STATUS and IRQ_ENABLE.
   * - 1.2
     - IRQ_STATUS[4] (pending Sync copy expired) and IRQ_ENABLE[4] added, and ``axi_irq`` takes the OR of five enabled bits. ID is unchanged, so software tells release 1.2 from earlier ones by writing 1 to IRQ_ENABLE[4] and reading it back.
   * - 1.3
     - No register changes. A good frame behind an aborted one is sent, moved to a new burst where needed. Frame starts pause after a time load or adjustment, so egress times are never in the old time base. EGRESS_COMP is taken at a frame's start. The peer delay engine keeps running after its frames were dropped while port_enable was 0. Residences are taken modulo one second. A frame cut inside its PTP header keeps a good FCS. A lane-0 start followed by /E/ gives a frame ended with ``_error``. Offsets of 2^47 s or more saturate with the right sign. A transmit reset during a frame's acceptance no longer delays the ports' reopening.
   * - 1.4
     - No register changes. An abort keeps the bytes of the word it replaces, so a frame accepted behind a frame that is then aborted keeps its slot and its latency. A port whose port_enable is cleared as the slot that would continue its burst comes due takes the next frame offered after port_enable is set again, and its peer delay engine keeps running.
