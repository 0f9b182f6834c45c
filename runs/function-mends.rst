Function mends of release 1.3
=============================

Nine defects of the release 1.2 function were mended in one RTL change (commit b4aaa11), and each got a test in
the top-level bench (commit b67bb07). Every test was run on the RTL before the mend (``rtl/`` of commit 89d5408)
and on the mended RTL, at 0.888889 ns on the 1.125 GHz files and at 0.8 ns on the 1.25 GHz files, with the bench
of b67bb07, in the four-state simulator (run mends-b67bb07). The command for one run is the bench's file list of
the design description with the chosen ``rtl/`` folder, then ``+test=NAME +period_ns=P``.

Causes and fixes
----------------

Frame behind an abort (F10, ``abort_follow``). The rewriter fixed a frame's slot at its acceptance and marked it
aborted when an abort of the frame ahead reached that slot, in the same cycle or later. A frame marked at its
first word was squashed before the queue and never counted, and one marked later was aborted before its /S/. The
frame now moves to a new burst at the abort's end, at least L ahead, and the rewriter takes its egress time again
when the grid publishes the new slot less L. Its correction and an engine frame's egress report wait until the
frame ahead has left the output, so that no moved frame carries the time of its old slot. The first mended RTL
kept the old slot instead. That left frames lost and gaps of 4 to 8 bytes after an abort of a short last word,
whose /E/ and /T/ take one word more than the frame, so the move is needed. A second pass showed that a fresh
burst planned while the frame ahead was being aborted at its input let a first word into a full queue, behind a
frame that filled the buffer. A fresh burst now waits until the abort is written and the frame has left, and a
frame is scheduled only with room for its first word.

Time step (F11, ``load_egress``). The grid took local time only at each anchor, 192 slots apart, so slots
published after a load or an adjustment carried the old base. A step now abandons the anchor being computed and
marks every base taken before it, and slots of those bases are published as not valid. The first frame after a
step therefore starts 268.5 to 272.3 ns after it (this run), where it started about 21 ns after it before. The
test allows the pause of 200 slots that the interface gives.

Peer delay engine (F12, ``pdelay_disable``). The engine waits for an egress report of each frame it hands over and
stops at two outstanding. The rewriter dropped engine frames while port_enable was 0 without a report. It now
reports them.

EGRESS_COMP (F13, ``comp_change``). The residence added the live register's low 24 bits one cycle before its top
bits. The rewriter now takes the value at the acceptance of the first word. The egress report carries it, and the
peer delay sample subtracts the request's own value instead of the register's value at the time of the sample.

Transmit reset (F14, ``tx_reset_frame``). Only a flush in the idle input state cleared the candidate, previous end
and abort limit, so a rewriter accepting a frame at the reset kept a slot number of the old grid up to 2^15 slots
ahead. Every flush clears them now. Each port accepted again 7.868 to 7.870 us after each release.

Residence (F15, ``long_residence``). The nanosecond wrap was undone on the assumption of a residence within half a
second. The residence is now taken modulo one second.

Cut PTP header (F16, ``short_header``). The correction field's bytes were rewritten wherever they fell, the
frame's own FCS included, and the incoming FCS was then read from the rewritten words. No byte of the FCS or past
the frame's end is rewritten now. A rewritten word whose FCS bytes may reach into it waits for the next word, and
every rewritten word, the UDP checksum included, selects the regenerated FCS.

Lane-0 start (F17, ``rx_early_end``). The receive front took a lane-0 start only when the next word's lane 0 was
data, which is the frame's first byte. That term is gone.

Offset sign (F18, ``offset_sign``). The seconds difference was formed in 48 bits with bit 47 as the sign. It is
formed in 49 bits now.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 38 23 23

   * - Test
     - Before the mend, 0.888889 ns: failing checks and count
     - Before, 0.8 ns
     - After, both grades
   * - abort_follow
     - abort_follow_lost 25, tx_missing 24, engine_request 6, abort_follow_count 3
     - abort_follow_lost 13, tx_missing 12, engine_request 2, abort_follow_count 3
     - pass (47.7 and 45.6 us simulated)
   * - tx_reset_frame
     - tx_reset_recovery 4
     - tx_reset_recovery 4
     - pass (57.0 and 57.2 us)
   * - short_header
     - short_header_fcs 202, tx_fcs 202
     - short_header_fcs 201, tx_fcs 201
     - pass (11.6 and 11.7 us)
   * - load_egress
     - egress_after_time_step 127
     - egress_after_time_step 128
     - pass (13.5 and 13.7 us)
   * - comp_change
     - egress_comp_whole 6
     - egress_comp_whole 3
     - pass (26.8 and 27.5 us)
   * - long_residence
     - residence_modulo 132
     - residence_modulo 132
     - pass (13.3 and 14.0 us)
   * - pdelay_disable
     - pdelay_resume 6, pdelay_resume_answer 4
     - pdelay_resume 6, pdelay_resume_answer 4
     - pass (60.2 and 57.4 us)
   * - rx_early_end
     - rx_early_error 3, rx_early_count 3
     - rx_early_error 3, rx_early_count 3
     - pass (3.8 and 3.5 us)
   * - offset_sign
     - offset_saturation 24
     - offset_saturation 24
     - pass (13.9 and 13.1 us)

First failure of each test before the mend, at 0.888889 ns::

    FAIL tx_missing at 8142.185 ns: port 2 frame 3 (plain70) never left
    FAIL tx_reset_recovery at 33193.435 ns: reset 0: port b accepted its first new frame 16560.891 ns after the release, bound 12000 ns
    FAIL short_header_fcs at 7934.825 ns: port i frame 61 (type1/udp4+hsr cut after 1 header bytes, 69 bytes) left with a bad FCS
    FAIL egress_after_time_step at 8487.656 ns: after the adjustment: port a frame 4 (type0/l2) started 21.4 ns after the step with egress error -299992021.999 ns
    FAIL egress_comp_whole at 10650.323 ns: port a, EGRESS_COMP written from ffffec5e to 01e00973 changed 6 core cycles after the Delay_Req's first word was accepted
    FAIL residence_modulo at 10066.323 ns: same second: port a frame 64 (type0/l2) with a residence of 536999955 ns ... egress error -999999999.999 ns
    FAIL pdelay_resume at 18991.213 ns: port i enabled again: port i sent no Pdelay_Req between 14839.7 and 15960.5 ns
    FAIL rx_early_error at 1712.544 ns: port a: frame with /E/ at byte 0 and /S/ in lane 0 was not delivered with _error
    FAIL offset_saturation at 11536.545 ns: port a master 001b19fffe00003c0001 offset 1.407375e+23 ns: sum -2147483648, expected 2147483647.0

Sign-off takes twelve bench runs at most, so the design descriptions list one run, ``+test=cases``, which runs
the nine tests one after another, each from the bench's settings at the start of a run. On the mended RTL it
passes at both grades (247.0 and 241.0 us simulated). On the RTL before the mend it fails in its first case,
``abort_follow``, with the same checks as that test alone, and stops there, because the next bring-up ends a run
that already has failures. Each test also runs alone under its own name, as in the table above.

On the mended sources, with the nine tests as separate runs, sign-off's bench passed 28 of 28 items at each grade and its coverage gave 95.445% of lines
and 93.478% of branches (run b29, ``signoff run signoff/atoll_tc.toml --only bench,coverage`` and
``signoff run signoff/atoll_tc_1g25.toml --only bench``, on the sources of b67bb07). The workload's figures are
unchanged: 99.994% line rate, 0.946 ns worst and 0.042 ns mean timestamp error at 0.888889 ns, and 100%, 0.837 and
0.022 ns at 0.8 ns. The unit benches passed 21 of 21, the reset check passed, and the bad-input script caught 14 of
14.

In the landing check of 5dffd06 the control mutant 96 survived. It inverts the reset condition of the re-decision
block as it reaches ``redecide_bit`` alone. A probe with that condition inverted for every register of the block
showed that no test moved a timed frame: only plain frames and engine requests followed the aborts of
``abort_follow``. The test now also sends a timed event frame behind each errored frame of 64 to 100 bytes (commit
981a425). It passes on the mended RTL at both grades, with every egress time within 2 ns, and fails on the probe's
RTL (``tx_abort``, ``abort_follow_lost`` and ``abort_follow_count``: the moved Sync stalls without its correction and
is aborted). Mutant 96 itself still survives in the landing check of 981a425, because ``redecide_bit`` is read only
by the retry of a new decision when the grid's slot is not valid, which no test reaches.

Changes to the bench's own checks
---------------------------------

Three existing checks asked more than the interface and failed on correct behaviour of the mended RTL:

- The egress error took the residence as signed. The resets test sends frames across a core reset and a new load,
  whose ingress time lies 2 ps after their egress, and the mended RTL adds one second less 2 ps, as the modulo rule
  says. The check now expects the residence modulo one second, and accepts either side of the wrap only within the
  timestamp bound of a whole second, so a whole-second error elsewhere still fails.
- A frame cut inside its PTP header was compared byte for byte with an unchanged header. It is now checked for its
  length, the bytes ahead of its PTP header, and an FCS that is good exactly when it came good (check ``tx_fcs``).
- The latency bound of 9 core plus 5 transmit cycles now allows 4 transmit cycles more for a frame accepted before
  the frame ahead of it ended in an abort.

The retry of a new decision
---------------------------

The control mutant 96 changes only ``redecide_bit``, which selects the record whose slot the rewriter moves when a
moved frame's new decision finds the grid's slot not valid (``redecide_missed``). The grid publishes slots as not
valid only after a time load or adjustment, until the anchors in the new base are in use, and at a restart of the
grid, which flushes the rewriter. The retry is therefore reached only by a frame moved behind an abort whose new
decision, about 7 slots after its first word, falls after a time step.

A probe (``tests/cases/probe_pause_follow.patch`` on the bench of 5dd67d6, not part of the bench) adds to
``abort_follow`` twenty trials on port I: a plain frame, an errored frame of 67 to 99 bytes whose last word holds three
bytes, and a frame behind it, with an armed time load 0 to 3 core cycles after the frame behind has its first word
accepted, and a monitor of the rewriter's ``reslot``, ``redecide`` and ``redecide_missed``. It was run in the simulator
at 0.888889 ns on the mended RTL and on a copy with mutant 96's change (``redecide_bit`` never updated outside a
reset), with the bench's latency bound widened by the grid's pause of 200 slots for frames accepted before a load and
started after it.

- With plain frames behind (an earlier version of the probe, not kept), 6 of 20 trials moved the frame and reached
  the retry, 1,156 missed slots in all, with both values of the record bit. Every frame left whole, at its moved
  slot, with no difference between the mended RTL and the mutant. The retry does not hold the start of a frame that
  carries no egress time.
- With timed event frames behind, created before the load so that their ``_ts`` is in the old time base (run
  ``probe-pause``, old and new base both near 1.7 x 10^9 s), trials 0 to 11 failed on the mended RTL. The 6 event
  frames that were moved (trials 1 to 4, 9 and 11, 1,151 missed slots) reached the retry and were then aborted
  (``tx_abort``, ``abort_follow_lost``, ``abort_follow_count``). Of those not moved, one left with its egress time
  0.0999655 s early (trial 0) and 5 left 7.235 to 7.250 us early (trials 5 to 8 and 10): their decision was taken
  near the step. Trials 12 to 19 raised no failure. The mutant failed in the same 21 checks, word for word.

So mutant 96 is caught by no input that the interface and the integration notes allow: the integration notes load
time only while no event message is in flight (Time load and adjust), and without an event frame the retry changes
no output. The probe also shows that an event frame accepted before a step and started after it may be aborted or
leave with a wrong egress time, which the interface now states (Time) and the design review lists as F19, open. The
bench was not changed, since a test of that case would fail on behaviour that the interface leaves to the
integration rule.

Not covered
-----------

- Coverage (run b29) does not reach the move of a frame that was already accepted when the abort came (only moves
  at the first word occur), nor the retry of a new decision when the grid's slot is not valid at that moment, which
  only a time step with a moved frame in flight reaches (The retry of a new decision).
- ``abort_follow``: the word-gap case was never seen to lose a frame on the old RTL, in about 4,000 trial
  configurations, so that part of the test has not been seen to fail. Its lengths and trigger points were chosen
  where the old RTL lost frames. Layer 2 frames cut inside the header are 19 to 47 bytes long.
- ``tx_reset_frame`` resets in the first words of a port B frame, since resets at word 8 or later never showed the
  slow recovery.
- ``comp_change``: ``ingress_comp_whole`` never fails on either RTL, and was seen to fail only against an
  expectation set 5 ns off. The write latency it measures through SNAPSHOT may be off by one cycle, and its sweep
  covers that. Mixes split below bit 18 stay under 2 ns and cannot be seen.
- ``pdelay_disable`` restarts the sequenceId check after each disturbance, does not check PDELAY_REQ_TX (the
  ``abort_follow`` test does), and does not judge an answer held while the port is disabled, which the mended RTL
  drops. Its transmit-reset phases pass on the old RTL too. Requests while ``time_valid`` is 0 are not in it.
- ``rx_early_end`` does not put /E/ into the preamble or SFD.
- ``offset_sign`` makes one update per entry, so a saturated offset is not summed twice. The bench's general
  statistics model adds the offset before saturation to the sum, which matters only for offsets beyond 32 bits.
- ``long_residence`` goes up to 10 us under one second within a second and 1 us under across a boundary.

Release 1.4
-----------

Two defects of the transmit path of release 1.3 were mended in one RTL change (commit 2833e16), each with a test
in the top-level bench (commit 6687fde): design review F20 and F21. Every test below was run on the RTL of release
1.3 (``rtl/`` of commit 9ab536e) and on the mended RTL, with the bench of 6687fde, at 0.888889 ns on the 1.125 GHz
files and at 0.8 ns on the 1.25 GHz files (run mends-6687fde). The runs were made in Verilator, built from each
design description's bench files, include folders and RTL files, with ``+test=NAME +period_ns=P``.

Frame behind an abort (F20, ``abort_latency``). Release 1.3 wrote an abort as one entry that the formatter sent as
eight /E/ and then a word with /T/, in place of the word at the output. In place of a last word of up to four bytes
that reached up to 5 slots past the slot of the frame that continues the burst. A frame accepted for that slot was
therefore moved to a new burst after the abort, and it started up to 8 slots late. The abort entry now keeps the
size of the word it replaces, and the formatter sends /E/ in each of that word's bytes and /T/ right after them, so
no abort ends later than its frame would have, whatever its cause. The frame behind keeps its slot, and the move,
the new decision and its retry are gone. The reach of an abort, which only a fresh burst now reads, is the first
slot after its /T/ and a gap of 12 bytes, taken as if the replaced word held eight bytes.

Port enable at a continuing slot (F21, ``enable_slot``). When the acceptance time of the slot that would continue a
burst came with port_enable at 0, the scheduled start still opened the input, in the state that takes a disabled
port's frames, with nothing offered. That state ends only on a frame's last word, and the engine is not offered
there, so the engine stopped and the next fabric frame was taken and dropped, also after port_enable had been set
again. A scheduled start now opens the input only while port_enable is 1. A disabled port still opens it for any
frame offered.

The bench's latency check (``tx_latency``) again bounds every frame by 9 core plus 5 transmit cycles. Release 1.3's
bench allowed 4 transmit cycles more for a frame accepted before the frame ahead ended in an abort, and that
allowance is gone. Each run now ends with a note of the worst checked latency.

.. list-table::
   :header-rows: 1
   :widths: 16 38 23 23

   * - Test
     - RTL of release 1.3, 0.888889 ns: failing checks and count
     - RTL of release 1.3, 0.8 ns
     - Mended RTL, both grades
   * - abort_latency
     - tx_latency 2, tx_latency_spread 1; latency 18.714 to 28.350 ns
     - tx_latency 4, tx_latency_spread 1; 18.955 to 28.555 ns
     - pass (17 us simulated); 18.713 to 19.532 ns and 18.955 to 19.595 ns
   * - enable_slot
     - enable_slot_lost 6, tx_missing 6, enable_slot 1, pdelay_resume 1, pdelay_resume_answer 1
     - the same
     - pass (88 us)
   * - abort_follow, with the bound restored
     - tx_latency 4
     - tx_latency 6
     - pass (56 and 54 us)
   * - cases (the eleven in one run)
     - tx_latency 4, in its first case, where the run stops
     - tx_latency 6, the same
     - pass (361 and 356 us)

First failure of each new test on the RTL of release 1.3, at 0.888889 ns::

    FAIL tx_latency at 10693.747 ns: port 2 frame 36 /S/ 28.350 ns after acceptance
    FAIL enable_slot_lost at 11597.060 ns: step 0: port b sent the frame of 111 bytes 1 and the frame of 100 bytes offered after it was enabled again 0 (accepted at 9596.171 ns)

In ``enable_slot`` the 100-byte frame was lost in steps 0 to 5 of the nine steps of 3 ns on that RTL, and port A
sent no request after step 6. The mended RTL passes all steps.

Sign-off's twelve bench runs pass on the mended RTL at both grades in the same builds. The worst checked transmit
latency, acceptance to the launch of /S/, is 19.597 ns at 0.888889 ns (``burst_ppm``, 33,651 frames) against
20.800 ns, and 19.827 ns at 0.8 ns (``resets``) against 20.000 ns. The unit benches passed 21 of 21 and the
four-state reset check passed on the mended RTL.

Not covered: ``abort_latency`` sweeps errored last words on port I, at the lengths where the old RTL moved frames.
Aborts on a missed deadline or of a stale event frame with a frame behind are reached by ``abort_follow`` under
the same latency bound, and engine frames behind aborts by its engine part. ``enable_slot`` times the write of
CONTROL from the bench's view of acceptance and start; on the old RTL six of its nine fabric steps and one of its
eight engine steps hit the window, so its later steps do not reach the defect there. The formatter's own /E/ on an
empty buffer inside a frame, which needs a pointer synchronizer to resolve a cycle late, still fills a whole word
and can shorten the gap to a frame behind by up to 7 bytes (specification, Latency); no test reaches it.
