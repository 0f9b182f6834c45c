Atoll-TC design review
======================

The plan was reviewed by reading it against the requirements. Each finding below comes with a concrete failing case that was worked through step by step and recomputed, and the plan was fixed before design work started. Findings R1 to R16 come from the first reading. R17 to R21 come from a second reading of the fixed plan, and the specification now carries their fixes. No requirement was relaxed.

The fifth column names what covers each finding: a top-level bench run (``+test=NAME`` of ``atoll_tc_tb``, as the design file lists it), a unit bench run (as the unit run list names it), a flow run or a script. The last column says whether that run passes now. A bench run passes unless the sign-off pending list names it as open, and at present that list names no bench run. Unit bench results are those of the unit runner, which passed all its cases on commit 046dd3e.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 21 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passes now
   * - R1
     - Bursts are scheduled on the nominal 1.28 ns slot while tx_clk runs 100 ppm off. Each minimum frame drifts 2.7 ps, so an unbroken burst passes the 2 ns bound within about 20 us and is 100 ns off after 1 ms. A fast tx_clk then underruns and a slow one breaks the minimum gap.
     - serious
     - ``atoll_tx_grid`` measures the slot grid against the time copy. The rewriter numbers slots, T is the local time of the start slot, and the formatter starts each frame exactly at its slot number.
     - ``+test=burst_ppm`` (100 us of back-to-back minimum frames at +100 and -100 ppm and with the increment trimmed by 100 ppm, which is five times the time the fault needs to show), and the 1 ms bursts ``atoll_tx_path_tb +test=burst +frames=38000 +ppm=100``, ``atoll_tx_path_tb +test=burst +frames=38000 +ppm=-100`` and ``atoll_tx_path_tb +test=burst +frames=38000 +trim=1``
     - yes, all four. The bench run's egress error reaches 0.569 ns at -100 ppm, within the 2 ns limit but above the specification's egress budget
   * - R2
     - A frame that continues a burst is accepted as soon as it arrives and then waits inside the block for the previous frame, so its latency from acceptance passes the 20.8 ns limit of 9 core plus 5 transmit cycles.
     - serious
     - Every frame's first word is accepted a fixed number of slots before its start slot S, in the core cycle after the transmit grid publishes slot S - 16.
     - ``+test=burst_ppm`` (latency from acceptance to /S/ equal for every frame of long bursts of 64- and 1518-byte frames), and ``atoll_tx_path_tb +test=burst +frames=38000 +ppm=100``, ``atoll_tx_path_tb +test=burst +frames=38000 +ppm=-100`` and ``atoll_tx_path_tb +test=burst +frames=38000 +trim=1``
     - yes, 18.16 to 19.60 ns in the bench run
   * - R3
     - The fabric stalls for 30 core cycles after word 5 of the second frame of a burst. The 8-entry buffer runs dry, idles enter the frame, and the third frame either leaves late with a wrong correction or runs into the second one's tail. A tx_rst_n pulse leaves the rewriters' burst state pointing at a cleared formatter.
     - serious
     - Each later word has a deadline, and a miss aborts the frame with /E/ and /T/, drops the rest, counts it and ends the burst. An empty buffer inside a frame gives /E/, never idles. A transmit reset ends every burst.
     - ``+test=stall`` and ``atoll_tx_path_tb +test=stall +frames=6`` for the stall, ``+test=resets``, ``atoll_tx_path_tb +test=reset +frames=2400`` and ``atoll_tx_path_tb +test=reset +frames=2400 +ppm=-100 +phase=1.9`` for the transmit reset
     - yes, all of them (the unit reset runs on commit 046dd3e)
   * - R4
     - With ``fab_rx_a_ready`` held low the PCS cannot stop, and the 8-entry buffer fills within about 20 ns and overwrites or merges frames. A count waiting in the buffer wraps after 2^16 core cycles (58.25 us), so its ingress time comes out 58.25 us late.
     - serious
     - The buffer never overwrites. A frame that finds no room is dropped whole or ended with ``_error``, and counted. The count is converted on arrival, independently of back-pressure.
     - ``+test=backpressure`` (ready low for 70,000 core cycles, then released), and ``atoll_rx_path_tb +seed=1 +ppm=0``, ``atoll_rx_path_tb +seed=2 +ppm=100`` and ``atoll_rx_path_tb +seed=3 +ppm=-100``
     - yes
   * - R5
     - Software steps time of day by 1 ms while a Sync waits in the fabric. T minus the ingress time, taken across the step, puts 1 ms into the correction field, and a Pdelay turnaround across the step is wrong the same way.
     - serious
     - Local time follows the increment and is never stepped. The step lives in an offset register used only where time of day is reported.
     - ``+test=time`` (steps of +1 ms and -1 ms with event frames queued and a Pdelay answer in progress)
     - yes
   * - R6
     - A peer-to-peer Sync enters one of the four blocks on port A and leaves another on its interlink. The second block subtracts a timestamp from another time base and adds its own port A link delay.
     - serious
     - All blocks load the same local time and increment on one core edge through ``fab_time_load``. The ingress link delay travels with the frame in ``_link_delay``, which the rewriter adds.
     - ``+test=time`` (time load, and frames on ``fab_tx`` carrying another block's timestamp and link delay)
     - yes
   * - R7
     - After reset the SRAMs hold power-up contents. The first pairing reads unknown data in four-state simulation, statistics entries carry random valid bits, and the link delay filter averages 63 random entries.
     - serious
     - All seven SRAMs are cleared after each core reset (128 core cycles) before the ports and their AXI addresses open, and the filter counts its written entries.
     - ``+test=resets`` (core_rst_n pulsed mid-traffic, then the first pairing, statistics update and link delay), and the project's four-state reset check ``scripts/check_reset_x.sh``
     - ``+test=resets`` yes. No result of the four-state check is recorded
   * - R8
     - With synchronous resets, a registered ready is still high on the first edge after a reset asserts (two or three edges for tx_rst_n seen from the core), so the fabric or the AXI master completes a transfer that the logic in reset then loses.
     - serious
     - Boundary valid and ready come from registers that drop when the domain's ``close`` asserts, one cycle before its logic resets. The core has its own synchronizer of tx_rst_n. (The first fix, gating by the asynchronous reset, was replaced by R17.)
     - ``+test=resets`` (each of the six resets alone at a random phase in back-to-back traffic, and an access in the first cycle after each release)
     - yes
   * - R9
     - When core_rst_n is asserted alone, the AXI slave in cfg_clk accepts an indirect read that either never completes, so the master hangs, or returns reset values.
     - serious
     - AXI holds arready and awready low during the core reset and the SRAM clear, and ends a transfer already accepted with SLVERR.
     - ``+test=resets`` (core_rst_n during an indirect read and during a status read, and an access in the first cfg cycle after the core is ready)
     - yes
   * - R10
     - cfg_rst_n alone reverts the increment and the compensation table while traffic runs, and every timestamp is about 5 ns off until software rewrites them.
     - serious
     - Registers that the core uses live in the core domain, and only core_rst_n resets them.
     - ``+test=resets`` (cfg_rst_n during traffic, timestamps within bound)
     - yes
   * - R11
     - The west column cannot hold all four large SRAMs, because 46.8 + 21.6 + 21.6 + 46.8 = 136.8 um exceeds the 124 um height of the die.
     - serious
     - Only the two 64x256 tables go into the column, in its north-west and south-west corners and mirrored to face east. The pending-copy tables sit at mid-height on the A and B slice boundary.
     - ``scripts/check_floorplan.tcl`` on the floorplan in CI (macros inside the core, no overlap, halos, pin sides, orientation), and the sign-off macros check
     - floorplan check yes in run wt-0542 with all seven macros. The sign-off macros check has not been run
   * - R12
     - A lane-4 frame whose length modulo 8 is 1 to 3 completes two fabric words in one receive cycle, and the time conversion of the first word does not fit in the last core stage, so the 13.01 ns limit (3 receive plus 6 core cycles) is missed.
     - serious
     - Two receive stages with /T/ look-ahead. PCS words enter the buffer as received and are realigned in the core, and the start count travels ahead of the first data word.
     - ``+test=backpressure`` (per-word latency with 64- to 67-byte frames in both lanes and the receive-to-core phase swept), repeated on the netlists by the sign-off gate-level check
     - yes on RTL, largest 10.45 ns. The gate-level check has not been run
   * - R13
     - Statistics slots taken from a 6-bit hash hold only about 41 of 64 masters, and two of ten masters collide with a probability of 52%.
     - serious
     - A master's slot is found by probing from its hash for its own identity or a free entry, and a 65th master is counted as an overflow.
     - ``+test=sync`` (64 masters with colliding identities on A and B, every count on both paths), and ``atoll_sync_track_tb``
     - ``+test=sync`` yes, and ``atoll_sync_track_tb`` yes, on commit ef692a3 (all ten bench runs pass in Verilator on that commit)
   * - R14
     - A reflected Gray pointer over 2 x 6 states wraps from 1110 to 0000, three bits at once.
     - minor
     - Offset Gray code, one bit per step at any even number of states, for ELASTIC_DEPTH 6 to 12.
     - ``atoll_elastic_tb``, which checks one-bit pointer steps at depths 6, 8, 10 and 12
     - yes
   * - R15
     - A maximum delay of 0.8 ns alone lets a Gray bus reach 600 ps of bit-to-bit skew against the 400 ps limit.
     - minor
     - The Gray count is re-registered in core_clk beside each destination, and every Gray bus gets a maximum delay of 0.4 ns.
     - ``scripts/gray_report.tcl``, per bus for skew and delay, after global placement in CI and after routing
     - yes at placement (runs wt-0542 and head-d1ca1e0) and on the extracted parasitics of the final layout (run head-a680b7e: worst delay 118.2 ps, worst skew 11.3 ps)
   * - R16
     - An AXI clear of a statistics entry lands between the tracker's read and write and is lost, because the SRAM has no write mask. An 8-word read can tear across an update.
     - minor
     - Every access to a table goes through its sequencer. An AXI write is merged into the read-modify-write, and an AXI read latches all 256 bits at once.
     - ``+test=sync`` (AXI clears aimed at each cycle of an update, reads across an update), and ``atoll_sync_track_tb``
     - ``+test=sync`` yes, and ``atoll_sync_track_tb`` yes, on commit ef692a3 (all ten bench runs pass in Verilator on that commit)
   * - R17
     - Gating the boundary valid and ready with the asynchronously asserted reset lets them change inside the fabric's setup window when the reset asserts close to a clock edge, so the fabric may see a handshake that the block did not take.
     - serious
     - Boundary valid and ready are registers in the port's clock. Reset assertion is synchronized, and the port closes one cycle before the logic behind it resets.
     - ``+test=resets`` (a reset asserted close to a clock edge)
     - yes
   * - R18
     - A core reset of one of the four blocks breaks the common local time. Loading a new time to repair it would step the three healthy blocks, whose frames in flight would then carry wrong corrections.
     - serious
     - Every ``fab_time_load`` pulse captures local time. Software adjusts the reset block alone, once, by the difference of two captures on one pulse, and that block drops or marks its event frames until its time is valid.
     - ``+test=time`` (single-block core reset repaired by capture and adjust without stepping the other blocks)
     - yes
   * - R19
     - A receive reset during a frame leaves the ``fab_rx`` frame open, because the word that should end it with an error mark is held back by the same reset.
     - serious
     - ``fab_rx`` valid is gated only by the core's own close, and the core side ends the open frame with a word carrying ``_last`` and ``_error``.
     - ``+test=resets`` (receive reset that must not leave a fabric frame open), and ``atoll_rx_path_tb +seed=1 +ppm=0``, which includes a receive reset in mid-frame
     - yes
   * - R20
     - After an underrun abort the next frame starts a new burst at the first slot L ahead of the current time, which can lie inside the aborted frame's remaining slots, so the two frames overlap on the wire.
     - serious
     - A new burst starts at or after the previous frame's end, including /E/, /T/ and the minimum gap.
     - ``+test=stall`` (abort followed by the next frame), and ``atoll_tx_path_tb +test=sweep +frames=200``
     - yes
   * - R21
     - Two live Syncs whose keys hash to the same pending-copy entry overwrite each other's record, so a pair is lost and both of its copies are selected.
     - serious
     - Entries hold a tag. Inserts probe past live entries, lookups follow the same sequence, and entries are freed when paired or expired.
     - ``+test=sync`` (64 Syncs pending together with colliding hashes, exactly one copy selected each), and ``atoll_sync_track_tb``
     - ``+test=sync`` yes, and ``atoll_sync_track_tb`` yes, on commit ef692a3 (all ten bench runs pass in Verilator on that commit)

Integration findings
--------------------

Findings I1 to I4 come from reading the constraints, integration notes and views of release 1.0 (commit 145bb84) as a chip integrator uses them. Each is closed in release 1.1, and the run or check that covers it is named below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 21 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passes now
   * - I1
     - ``scan_en`` was held at 1 in shift and at 0 in the functional mode, so the path from the pin to the 24,897 scan enables and the 36 clock gates' test enables was timed in no mode, although it falls before each capture and rises after it. The repairs had built its buffers as chains up to 13 deep, and under the shift constraints of release 1.1 the final layout of release 1.0 missed hold at FF by 3.8 ps at an enable fed by the port buffer alone.
     - serious
     - The shift mode times ``scan_en`` against each chain's clock with the 2.0 ns budget, and the functional paths as capture paths at the shift period. The flow builds ``scan_en`` as a planned four-level tree (specification, Scan), and the shift models carry its arcs.
     - sign-off's timing check in ``shift`` at SS and FF, and the own check ``scan-enable`` (``make scan-enable-report``: reach, fan-out, equal depth, slack and arrival at both corners)
     - yes, in run head-6e72215: sign-off's slack in ``shift`` at SS and FF, and ``scan_en`` at +2,273.6 ps setup (SS) and +94.6 ps hold (FF)
   * - I2
     - The block's static drop was 1.56% of the 2% per rail, which left the top's grid 3.1 mV from its bumps to the M7 crossings, less than a chip grid can plan on.
     - serious
     - A drop map by region, SRAM and layer put the drop at the link delay histories' M4 pins, V4 cuts, M6 and M7. The histories now have their own M5 and M6 grid with eight-cut V4 landings and one more M7 pair over their column (specification, Power grid), so the block keeps at most 1.0% and leaves the top at least 1.0%.
     - sign-off's ``ir`` check and the drop map of ``scripts/ir_map.py``
     - yes, in run head-6e72215: 0.74% on VDD and 0.68% on VSS
   * - I3
     - The layout had no spare cells, so any later change needed new base layers.
     - moderate
     - 52 spare groups placed at the floorplan on a 30 um grid (specification, Floorplan), kept by every repair and off the chains.
     - the own checks ``spare-cells`` (``make spare-check``), ``scan-shift`` and ``utilization``, and sign-off's ``lvs`` and ``equiv``
     - yes, in run head-6e72215
   * - I4
     - Each model was compared with the block at one input slew and one output load only, so an error elsewhere in its tables would have gone unseen.
     - moderate
     - Every model is compared with the block at the extremes and the middle of its slew and load axes, in both modes at SS and FF.
     - ``make views`` (``flow/views_compare.tcl``)
     - yes, in run head-6e72215: every model within its bounds at all 27 points, at most 3.85 ps pessimistic and 0.47 ps optimistic

Findings E1 to E5 come from reading the change of release 1.2 (specification, Metal change of release 1.2) against the release 1.1 layout and the interface, before the change was routed. Each is closed in release 1.2, and the run or check that covers it is named below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 21 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passes now
   * - E1
     - The spare DFFHQNx1 has no reset pin and powers up in either state. With both new bits powering up at 1, IRQ_STATUS[4] reads 1 after a core reset and ``axi_irq`` rises two core cycles and one cfg cycle later, although the interface gives both registers a reset value of 0.
     - serious
     - Each bit is cleared through its data input in every core cycle of the synchronized core reset, and the RTL says so in the same form.
     - the bench's reset check of both bits, the unit bench, and the own four-state check ``reset-x`` on the patched RTL
     - yes, in run head-433ffa5: the ``sync`` run and ``reset-x``; the unit bench in the landing checks of commits 25e9b60 and 159fb66
   * - E2
     - Bit 4's clear must lose to an expiry event in the same cycle, as bits 0 to 3 do. A gate-level form of ``(status & !clear) | event`` that takes the clear from the data bit alone, without the IRQ_STATUS write decode, clears the bit on any write whose data bit 4 is 1.
     - serious
     - The clear is the existing W1C decode of IRQ_STATUS with byte strobe 0 (the net that clears bits 0 to 3) ANDed with write data bit 4, and the event enters after it.
     - the unit bench's same-cycle case, the bench's set and clear checks, and sign-off's ``equiv`` against the patched RTL's synthesis
     - yes, in run head-433ffa5: ``equiv`` and the ``sync`` run; the unit bench in the landing checks of commits 25e9b60 and 159fb66
   * - E3
     - The status flip-flop lies at x = 132 um and read_value[4] at x = 53 um. Routing both bits and both selects to a gate beside read_value[4] would put four 80 um wires on the read path.
     - moderate
     - The select and the OR of the two bits are made in groups 38 and 39 beside the registers, so one wire crosses to group 37 and on to the AO22 of group 36 beside read_value[4].
     - sign-off's slack in ``func`` and ``shift`` at SS and FF, and the ECO stage's report of the new paths
     - yes, in run head-433ffa5: sign-off's slack in both modes; +100.0 ps setup (SS) and +41.4 ps hold (FF) on the new logic in the stage's report
   * - E4
     - Routed on the release 1.1 database in the usual way, the router moves loaded wires of untouched nets to make way, so layers other than the ECO's and nets other than its 31 would change.
     - serious
     - Every untouched net is held as special wiring during the route, and only the touched nets' wiring is spliced into the release 1.1 DEF.
     - sign-off's ``frozen`` check (layers V4 to V9, M5 to M9 and Pad, cells, pins, outline, clock trees) and its figures
     - yes, in run head-433ffa5: ``frozen`` 19 of 19, no cell added, removed, resized or moved, 32 nets rerouted
   * - E5
     - The new flip-flops are not on the scan chains, so a full-scan pattern sees them unknown at capture, which masks the bit 2 and 3 factor of ``irq`` and the read multiplexer of read_value[4].
     - minor
     - None in metal: a scan flip-flop would need a base-layer change. The integration notes give the cost, about 620 of 1.12 million stuck-at faults.
     - the own check ``scan-shift`` (the chains are unchanged) and the integration notes (Scan)
     - yes, in run head-433ffa5: ``scan-shift`` passes; the cost is written down, not recovered

Findings F1 to F3 come from folding release 1.2 into the sources and from running the testbench at a second core clock grade (specification, Core clock grades), and F4 to F9 from making the grade a build setting, laying out the 1.25 GHz grade and running the mutants at 0.8 ns. F1 to F5 and F9 are closed. F6 to F8 are open and concern a 1.25 GHz release only, and none of them changed the 1.125 GHz grade's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 21 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passes now
   * - F1
     - The patches of release 1.2 applied to sources that already hold them are rejected as reversed hunks, so make and CI would stop before any check. Folded as the patch wrote it, bit 4 of both registers would keep the reset through its data input that the spare flip-flops needed, apart from the synchronous reset of bits 3 to 0, and a later change to that reset would miss it.
     - moderate
     - The patches are folded into the RTL, the bench and the unit bench and removed. Bit 4 joins bits 3 to 0 in one vector with the same reset and update. Make, CI and ``signoff/atoll_tc.toml`` take the sources directly, and the metal-change stage runs only with a change table given.
     - ``make equiv-fold`` (the synthesis of the sources against release 1.2's patched RTL), the register block's unit bench, the bench's ``sync`` run and the landing checks
     - yes: EQUIVALENT in run head-7e3e342; the unit bench and ``sync`` in the landing check of commit 49e31f9, and sign-off's ``equiv`` on the new layout of run head-47eee6f
   * - F2
     - At core_clk 0.8 ns the bench programmed the fixed increment 0x0_E38E_38E4 and predicted local time as core edges times that increment, so a block whose time ran 11% fast passed every time check. Its tick counts, watchdogs, reopening phases and compensation table were also those of 1.125 GHz.
     - serious
     - Every figure that depends on the core period comes from ``+period_ns``. The nominal increment comes from the clock rounded to a kHz, tick counts from the times they stand for, and each grade has its own compensation table that states its period. A new check compares local time with simulated time.
     - sign-off's bench at 0.888889 ns and at 0.8 ns (``signoff/atoll_tc_1g25.toml``), and ``scripts/bench_bad_inputs.sh`` with seven inputs that do not suit the grade
     - yes: 19 of 19 at 0.888889 ns (run grade_0889) and 7 of 7 bad inputs caught; at 0.8 ns 19 of 19 once F3 was closed (run b22_08)
   * - F3
     - At 0.8 ns a block whose core alone was reset restarts with the increment's reset value, 0x0_E38E_38E4, and its local time runs 111,111 ppm fast. The capture-and-adjust repair of the interface document (Time) then cannot bring it back to the other blocks' time.
     - serious
     - The grade is a build setting. Each design description names a grade package with the reset values of the increment, PDELAY_INTERVAL and SYNC_EXPIRY of its grade, and the bench expects the reset values that follow from ``+period_ns`` after every core reset of the block alone (checks ``reset_increment`` and ``reset_ticks``).
     - the bench's ``time``, ``resets``, ``sync`` and ``release`` runs at both grades, the register block's unit bench on each grade's package, ``scripts/bench_bad_inputs.sh`` (the bench at 0.8 ns on the 1.125 GHz RTL), and ``make equiv-fold`` for the 1.125 GHz grade
     - yes: 19 of 19 at 0.8 ns on the 1.25 GHz RTL (run b22_08) and at 0.888889 ns on the 1.125 GHz RTL (run b22_0889); 14 of 14 bad inputs caught; the unit bench and its two bad inputs in the landing check; EQUIVALENT in run head-c769a7d
   * - F4
     - ``make equiv-fold`` took HEAD's file list for release 1.2's sources, so a new RTL file such as a grade package left the reference without its top module, and the proof stopped before it started.
     - minor
     - The fold's reference takes release 1.2's own design description from the archive of its commit.
     - ``make equiv-fold`` from a clean checkout
     - yes: EQUIVALENT in run head-c769a7d
   * - F5
     - The clock-tree report recognized only the 1.125 GHz period when it chose its time unit, and it read the 1.125 GHz constraints unless told otherwise. On a 1.25 GHz layout it would have stopped, or measured the trees against the wrong clocks.
     - minor
     - The unit follows the size of the period, and ``make clock-report`` passes the grade's own func constraints.
     - ``make report-1g25``
     - yes: insertion and skew of every clock at SS and FF in run grade-c769a7d
   * - F6
     - At 0.8 ns the bench's transmit latency bound, 9 core plus 5 transmit cycles, is 20.00 ns, which lies below the fixed latency L of 16 slots (20.48 ns) that the transmit grid aims at. A bench probe at 0.8 ns with ``+burst_ns=145000`` failed ``tx_latency`` 9 times at 20.125 ns, all in the phase with equal clocks and the trimmed increment, and on the RTL of release 1.4 it fails 7 times, worst 20.105 ns against 20.000 ns (run f6-6687fde; the same probe at 0.888889 ns passes, worst 19.966 ns against 20.800 ns). Sign-off's runs do not reach that phase.
     - serious for a 1.25 GHz release
     - None yet. The 1.25 GHz release needs either a transmit latency limit in ns that covers L, or a shorter L, and the bench's bound then follows that limit.
     - the bench's ``burst_ppm`` run with a longer burst at 0.8 ns
     - no: open, a miss of the 1.25 GHz grade (README, targets table), listed in the bench record (``runs/bench-grades.rst``)
   * - F7
     - The 1.25 GHz layout with no change for speed misses setup at SS after routing. Sign-off's timing gives -15.8 ps on 23 endpoints, all behind the read of the Sync tracker's pending table B.
     - serious for a 1.25 GHz release
     - None yet. A pipeline stage after the pending tables' read (``runs/trial-1g25.rst``, ``runs/grade-c769a7d.rst``).
     - ``make timing-1g25``
     - no: SIGNOFF FAIL on ``slack`` in run grade-c769a7d
   * - F8
     - The layout offsets and the calibration on the final netlist recognize only the 1.125 GHz period when they choose their time unit, so the 1.25 GHz compensation table cannot yet gain its layout offsets.
     - moderate for a 1.25 GHz release
     - None yet. The scripts need the unit rule of the clock-tree report, and the 1.25 GHz hand-off needs its own offsets and table.
     - ``make layout-offsets GRADE=1250`` and ``make netlist-calibration GRADE=1250``, not run
     - no: open
   * - F9
     - At 0.8 ns a receive front that takes a frame start with fewer than two free buffer entries passed the whole bench (mutant 10 of the draw), because the back-pressure test only asked that some frame be dropped or cut, and the faster core left no other test with a full buffer at a frame start.
     - moderate
     - The back-pressure test counts every frame sent to port A as delivered (RX_FRAMES) or dropped (RX_DROPPED). The other direction, a start refused with room, is counted like a correct drop, and only the calibration run at 0.888889 ns catches it.
     - sign-off's mutants at both grades
     - yes: mutant 10 caught at 0.8 ns and at 0.888889 ns (runs m10_mut08 and m10_mut0889); 23 of 30 at 0.8 ns

Findings F10 to F18 come from tests of single transmit, time and port cases on the function of release 1.2. Each was mended in the RTL of release 1.3, and each has a test of its own that fails on the RTL before the mend (commit 89d5408) and passes after it at both core clock grades (runs/function-mends.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 21 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passes now
   * - F10
     - A good fab_tx frame accepted in the core cycle in which the frame ahead was aborted, or for a slot that the abort reached, was dropped unseen or aborted, and an engine request behind an aborted frame was counted but never sent.
     - high
     - The frame keeps its slot, since no abort ends later than its own frame would have (F20). A fresh burst waits for the abort's end, and a frame is scheduled only with room for its first word.
     - test abort_follow
     - yes: run mends-6687fde
   * - F11
     - Event frames that started up to about 250 ns after a time load or adjustment got their egress time in the old time base.
     - high
     - Slots of bases taken before the step are published as not valid, so frame starts pause until the grid's new base is in use (at most 200 slots).
     - test load_egress
     - yes: run mends-b67bb07
   * - F12
     - A port's peer delay engine stopped for good after its frames fell due while port_enable was 0, because dropped engine frames got no egress report.
     - high
     - The rewriter reports an engine frame that it drops while the port is disabled.
     - test pdelay_disable
     - yes: run mends-b67bb07
   * - F13
     - A write of EGRESS_COMP one cycle after a frame's first word gave a correction from a mix of the old and new value, up to 9,472 ns off.
     - high
     - The value is taken at the acceptance of the first word and used whole, also for the peer delay sample of a request.
     - test comp_change
     - yes: run mends-b67bb07
   * - F14
     - After a transmit reset during a frame's acceptance, the ports stayed closed for up to about 50 us, because the rewriter kept a slot number of the grid before the reset.
     - moderate
     - Every flush clears the candidate, previous end and abort limit, in any input state.
     - test tx_reset_frame
     - yes: run mends-b67bb07
   * - F15
     - Residences from about 0.46 s to 1 s were added as the residence minus one second.
     - moderate
     - The residence is taken modulo one second.
     - test long_residence
     - yes: run mends-b67bb07
   * - F16
     - A UDP frame to port 319 cut within the first 15 bytes of its PTP header left with a bad FCS, because the correction field's bytes were rewritten over the frame's own FCS.
     - moderate
     - No byte of the FCS or past the frame's end is rewritten, and every rewritten word selects the regenerated FCS.
     - test short_header, and the bench's FCS check of cut frames
     - yes: run mends-b67bb07
   * - F17
     - A received frame with /S/ in lane 0 whose first byte was /E/ was lost without a count.
     - low
     - A lane-0 start no longer looks at the next word's lane 0.
     - test rx_early_end
     - yes: run mends-b67bb07
   * - F18
     - A statistics offset of 2^47 s or more, or of -2^47 s or less, saturated with the wrong sign.
     - low
     - The seconds difference is formed in 49 bits.
     - test offset_sign
     - yes: run mends-b67bb07

Finding F19 comes from a probe of the retry of a moved frame's new decision, which only a time step reached, on the RTL of commit 5f446c6 (runs/function-mends.rst, The retry of a new decision). Frames are no longer moved (F20), and the probe was not run again.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 21 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passes now
   * - F19
     - An event frame accepted on fab_tx before an armed time load and started after it could leave with an egress time 7.2 us to 0.1 s off, since its decision was taken near the step. On the RTL of commit 5f446c6 such a frame was aborted instead when it had been moved behind an abort. The integration notes load time only while no event message is in flight (Time load and adjust), so no allowed input reaches it, and the interface now states it (Time).
     - low
     - None. A frame decided before the step would need its decision taken again or an abort.
     - probe run probe-pause (``tests/cases/probe_pause_follow.patch``, which applies at commit 5f446c6), not part of the bench
     - no: open

Findings F20 and F21 come from tests of the transmit path of release 1.3. Each was mended in the RTL of release 1.4, and each has a test of its own that fails on the RTL of release 1.3 (commit 9ab536e) and passes after the mend at both core clock grades (runs/function-mends.rst, Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 21 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passes now
   * - F20
     - A good fab_tx frame accepted for the slot that continues the burst of a frame that was then aborted started up to 8 slots late, 28.3 ns after its acceptance against the 20.80 ns of 9 core plus 5 transmit cycles. An abort's /E/ word and /T/ word reached past the slot of a frame behind a short last word, and such a frame was moved to a new burst after them.
     - high
     - An abort takes the place of one word with /E/ in each of that word's bytes and /T/ after them, so it never ends later than its frame would have. A frame behind it keeps its slot, and frames are no longer moved.
     - test abort_latency, and the latency bound of 9 core plus 5 transmit cycles for every frame in every bench run
     - yes: run mends-6687fde
   * - F21
     - A port whose port_enable was cleared after a frame and before the acceptance time of the slot that would continue its burst opened its input with nothing offered, and waited there for a fabric frame. Its peer delay engine stopped until then, and the next fabric frame was dropped, also when port_enable had been set again.
     - high
     - A scheduled start opens the input only while the port is enabled. A disabled port still takes and drops every frame offered.
     - test enable_slot
     - yes: run mends-6687fde
