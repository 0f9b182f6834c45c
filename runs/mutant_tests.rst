Tests for the surviving mutants
===============================

The mutant check of run ``head-a680b7e`` caught 24 of the 30 drawn mutants, against a bar of 26. Survivors 26 and 31
are argued equivalent in the pending list and were left as they are. This record covers the other four (3, 6, 13 and 30).
The RTL and the draw were not changed, so every attempt below meets the same 30 mutants.

Each attempt ran the bench against the mutated netlist of that check, with the mutant selected at run time, and once
without a mutant. Besides the bench's own verdict, a probe that is not part of the bench compared every output of the
block in every cycle between the two runs, valid or not: the fabric outputs at each falling core_clk edge, the PCS
transmit words at each falling tx_clk edge and the AXI outputs at each falling cfg_clk edge. No attempt changed any output
in any cycle, so no check written from the interface can catch these four in those runs. The reasons follow, one
paragraph per mutant.

Mutant 13, core reset synchronizer in port A's receive domain
-------------------------------------------------------------

The mutant removes the reset that port A's receive buffer takes on its write side from core_rst_n through the
synchronizer in rx_clk_a. The write side is still closed by the buffer's clearing handshake, which the core side starts
in every core reset. After the release that handshake always ends on the same rx_clk_a edge as the synchronizer or later,
so the port reopens on the same edge with or without the mutant. The mutant only moves the closing edge, one rx_clk_a
cycle later at some phases of core_clk. That happens while the core is in reset, and the words written in that cycle are
discarded when both pointers return to zero. After a core reset the receive ports take frames only once
CONTROL.port_enable is set again, so no reopening edge reaches the mutant either.

The new ``release`` test checks what the interface now states (Resets at the ports, the reopening table). The edges in that table were read from runs of the design and not derived from the stages that the specification describes, so the test holds the design to its present behaviour rather than to an independent statement. Each receive
port is reset alone at two phases of core_clk, with a frame whose /S/ is sampled on the fifth edge after the release edge,
which must be dropped, and one on the sixth, which must be received. A sweep over eight phase windows of 0.12 ns gave the
sixth edge in every window on ports B and I. On port A the two windows that put a core_clk edge within about 0.12 ns of
the release edge gave the seventh. The test also checks the AXI ready signals after a cfg reset (edge 4) and after a
core reset (cfg edge 67), and that every ``fab_rx_X_valid`` and ``fab_tx_X_ready`` is low in every core cycle in which
the interface closes them.

Mutant 6, early pointer zero in port B's transmit buffer
--------------------------------------------------------

The mutant zeroes the Gray write pointer of port B's transmit buffer one core cycle early, in the cycle in which the
clearing request of the read side first reaches the core while the write side is still open. That request exists only
because the read side has been reset, and the read side stays closed from the start of its reset until the handshake has
completed, by which time the pointer is zero in both versions. The pointer is read nowhere else, so the mutant changes no
output even for transmit reset pulses below the 10 ns minimum. Pulses of 3.0 to 5.0 ns were tried in a copy of the
bench. They broke the idle rule on ``pcs_tx_X`` in both versions but changed no output between them.

The ``release`` test resets the transmit domain while every port sends a burst, so the pointers are far from zero, and
then checks the rest of the burst and the first frames after the grid has measured again.

Mutant 3, reset value of ``ipv4_bad`` in port B's parser
--------------------------------------------------------

The mutant resets the flag to 1 instead of 0. The flag is read only together with a staged word that is not a frame's
first word, or together with the IPv4 header flag, which resets to 0. The first word that the parser takes after a core
reset always counts as a first word and clears the flag on the same edge, so the reset value is never read. The ``release``
test asserts the core reset 60 ns after a fragmented IPv4 Sync was queued on every port, by which time its header has
passed the parser and the flag is 1 (the bench cannot see the flag itself). It then checks the first Syncs in UDP and at
layer 2 on every port, flags and timestamps included.

Mutant 30, append word of port A's engine frames
------------------------------------------------

The mutant shifts the FCS in the extra word that an engine frame needs when its last data word holds more than four
bytes. The interface specification (Peer delay) fixes both engine frames at 68 bytes and the FCS, at layer 2 without a
tag, whatever encapsulation the request arrived in. The last data word therefore holds bytes 64 to 67, the FCS fills the
rest of that word, and no input makes the rewriter write the extra word. To check that the answer really does not follow
the request's encapsulation, the last round of requests in the ``pdelay`` test now arrives behind two VLAN tags on port A,
an HSR tag on port B, and in UDP over IPv4 behind a VLAN tag on port I, and every Pdelay_Resp must be 72 bytes on the
wire.

Attempts
--------

Probe runs are named by the bench they used. ``probe-head`` is the bench of the committed tree, ``probe-release`` the
bench with the ``release`` test, ``probe-pdelay`` the bench with the tagged requests as well, and ``probe-sweep`` a copy
of the bench with sweeps in place of the ``release`` test, which was not kept. ``wt-1959`` and ``wt-2025`` are the
sign-off runs of the working tree (design, bench, coverage and mutants) started at those times, the first with the
``release`` test and the second with the tagged requests too.

======  ===================  ===============================================================  ==================  =========================
Mutant  Test                 Attempt                                                          Verdict             Run
======  ===================  ===============================================================  ==================  =========================
13      resets               each reset alone at random phases under traffic, core reset      survived, no        probe-head
                             with an indirect read in flight                                  output changed
13      release              receive reopening at two fixed phases, core reset with frames    survived, no        probe-release, wt-1959,
                             in flight, first frames after it                                 output changed      wt-2025
13      sweep                24 core resets stepped by 1.13 ns over back-to-back frames on    survived, no        probe-sweep
                             every port                                                       output changed
6       resets               as above                                                         survived, no        probe-head
                                                                                              output changed
6       release              transmit reset in a burst on every port, first frames after      survived, no        probe-release, wt-1959,
                             the grid measured again                                          output changed      wt-2025
6       sweep                transmit resets of 10.0 to 10.5 ns stepped by 0.37 ns after a    survived, no        probe-sweep
                             burst starts (6 resets before the copy's 100 us watchdog)        output changed
6       sweep, below the     transmit resets of 3.0 to 5.0 ns, same steps (5 resets)          survived, no        probe-sweep
        10 ns minimum                                                                         output changed
3       resets               as above                                                         survived, no        probe-head
                                                                                              output changed
3       release              core reset after a fragmented IPv4 Sync on every port, first     survived, no        probe-release, wt-1959,
                             UDP and layer-2 Syncs after it                                   output changed      wt-2025
3       sweep                24 core resets stepped by 1.13 ns over back-to-back fragmented   survived, no        probe-sweep
                             IPv4 Syncs on port B                                             output changed
30      pdelay               layer-2 requests from the link partner, engine requests          survived, no        probe-head
                             and answers on every port                                        output changed
30      errors               error cases with engine traffic running                          survived, no        probe-head
                                                                                              output changed
30      pdelay (changed)     last round of requests behind two VLAN tags, an HSR tag, and     survived, no        probe-pdelay, wt-2025
                             in UDP, answer length checked                                    output changed
======  ===================  ===============================================================  ==================  =========================

Sign-off figures
----------------

============  ============  =================  ==============  =============  ================  ==================
Run           Mutants       Survivors          Lines           Branches       Bench (check)     Bench simulation
============  ============  =================  ==============  =============  ================  ==================
head-a680b7e  24 of 30      3, 6, 13, 26,      94.712 %        91.827 %       658.6 s           20.32 s
                            30, 31
wt-1959       24 of 30      3, 6, 13, 26,      94.858 %        92.308 %       184.8 s           19.42 s
                            30, 31
wt-2025       24 of 30      3, 6, 13, 26,      94.858 %        92.308 %       209.0 s           15.15 s
                            30, 31
============  ============  =================  ==============  =============  ================  ==================

The bench passed with every run, the ``release`` run included, and the control mutants stayed at 20 of 20. The
``release`` run simulates 29 us in under a second. The changed bench draws different random values in the workload run,
whose timestamp figures moved from 0.937 to 0.946 ns (largest error) and from 0.024 to 0.042 ns (mean) in ``wt-2025``,
within the goals of 2.0 and 0.5 ns. The line rate stayed at 99.994 %. The bar of
26 of 30 stays unmet after three attempts per mutant. All four survivors are equivalent, or unreachable from the ports as
the interface defines them, for the reasons above, and sign-off's own proof left them undecided.

New checks were seen to fail once each. ``receive_reopen`` failed when its edge was set to 9, because the design took
frames from edge 6, and ``axi_reopen`` failed when the core figure was set to 70 against the 67 that the design gives
(first runs of the ``release`` test). ``closed_output`` failed
71 times when the sweep copy forced ``fab_tx_a_ready`` and ``fab_rx_b_valid`` high through a core reset, and
``engine_answer`` failed on a 76-byte Pdelay_Resp with mutant 20 (the ``pdelay`` run only).

Release 1.2 at patience 30
--------------------------

The release 1.2 configuration (``signoff/atoll_tc_eco.toml``) sets ``patience = 30``, ten times the 3 of release
1.1, because sign-off's help says that patience multiplies every tool's time-out. Run ``mutants12`` was one
``signoff run signoff/atoll_tc_eco.toml --only mutants -j 5`` from a clean clone of commit 0fb756e (the release 1.1
RTL and bench with the patches of ``eco/``). It took 17 min 33 s, from 08:38 to 08:56 UTC, while little else ran.

The draw is that of release 1.1, mutant for mutant, with the paths of the patched copy. The check caught 23 of 30
against 26, and 20 of 20 in control logic:

======  ===============================================  ======================================================
Mutant  Release 1.1 (head-6e72215, patience 3)            Release 1.2 (mutants12, patience 30)
======  ===============================================  ======================================================
3       survived                                         survived, proof without a verdict
4       set aside                                        survived, neither proof nor set-aside analysis gave a
                                                         verdict
6       survived                                         survived, proof without a verdict
13      survived                                         survived, proof without a verdict
17      set aside                                        set aside
19      set aside                                        set aside
25      equivalent                                       equivalent
26      survived, proof undecided                        survived, proof without a verdict
29      equivalent                                       equivalent
30      survived                                         survived, proof without a verdict
31      survived, proof undecided                        survived, proof without a verdict
103     equivalent (control)                             equivalent (control)
======  ===============================================  ======================================================

Every proof of a survivor ran under a CPU limit of 20 s (``prlimit --cpu=20`` in its ``.cmd`` file) and every
set-aside analysis under 42 s, in this run at patience 30 as in the release 1.1 run at patience 3. Their logs are
empty, so each ended at the limit. Patience therefore does not reach these proofs, and no setting of the
configuration gives survivors 26 and 31 the time that a design of this size needs. Mutant 4 (``!clearing`` stuck at
1 in ``u_sync_track.g_stats[1].axi_issue``) was set aside by that analysis in release 1.1, and on the patched RTL the
same analysis ran out of its 42 s. Every other verdict is that of release 1.1, except that release 1.1 drew mutant 34 in place of mutant
4 and caught it. The extended ``sync`` run catches none of the survivors, and none of them lies in the logic of the
change.

The release run head-433ffa5 of commit 433ffa5, with the same draw, patience and CPU limits (``prlimit --cpu=20``
on every proof, 42 s on every set-aside analysis), caught 24 of 30: mutant 4's proof ended with ``equivalent``
there, and mutants 3, 6, 13, 26, 30 and 31, the six survivors of release 1.1, stayed. The landing checks of commits
25e9b60 and 159fb66 gave 24 and 23 of 30, so mutant 4's proof ends near its limit and its verdict moves from run to
run. The pending row follows run mutants12 and names the release run's figure.

Folded sources
--------------

With release 1.2's patches folded into the sources, ``signoff/atoll_tc.toml`` sets the same patience of 30. The
landing check of commit 49e31f9 (``.ci/run`` from a clean clone) drew the same 30 mutants on the folded RTL, with the
paths of ``rtl/``, and caught 23 of 30 in 788 s, with 20 of 20 in control logic. Mutants 25 and 29 were proved
equivalent, 17 and 19 set aside, and the proofs of survivors 3, 4, 6, 13, 26, 30 and 31 ran out of their 20 s CPU
limit, as in run mutants12. Mutant 2 inverts the reset condition of the interrupt process, which the fold changed,
and it is caught. The bench used the
period-dependent figures of ``runs/bench-grades.rst``, whose changes catch none of the survivors.

Release 1.3's draw
------------------

The mends of release 1.3 changed the text of the rewriter, so the draw changed there and its numbers no longer match
those above. The landing check of 443c68a (``.ci/run`` from a clean clone) caught 23 of 30, with survivors 3, 4, 6, 13,
25, 29 and 30, all with proofs that ran out of their 20 s CPU limit. Survivors 3, 4, 6 and 13 are the mutants of the
same names above. Survivor 29 (bit 0 of ``3'd3 - append_size[1:0]`` inverted) lies in the append word that no engine
frame writes, and survivor 30 (bit 14 of ``now_slot - target`` stuck at 0) in a bit of the late check's difference that
its sign test does not read, as the pending row says.

Survivor 25 is ``bit 2 of 'int'(queue_size[out_index]) + 1' stuck at 0`` in port A's rewriter (rewriter, line 1163, the
placing of the FCS in an engine frame's last word). The mutated netlist of that check
(``build/ci/function/mutants/mutated.v``) unrolls the loop over byte ``k`` and FCS byte ``f`` into one adder and one
comparison a pair, and the mutant sits in the adder of the pair ``k = 1``, ``f = 2`` only, whose comparison is
``1 == (queue_size + 1) + 2`` in five bits. For the eight values of the three-bit ``queue_size`` the sum is 3 to 10
unmutated and 2 to 5 or 10 with bit 2 of ``queue_size + 1`` forced to 0, so the comparison is false in both versions
and the mutant changes no signal after it. It is equivalent, and the proof ran out of time on the whole design rather
than failing. A probe run confirmed it: a copy of the bench that prints every engine frame's bytes, built on that
check's mutated netlist, ran ``+test=pdelay`` with mutant 25 and with no mutant, and the 39 engine frames of both runs
(13 on each port) were equal byte for byte (run ``probe-m25``). No test can catch it, and the design and the draw are
left as they are.

Release 1.4's draw
------------------

Release 1.4 removed the rewriter's move of frames behind an abort, so the rewriter's text changed again and its line
numbers moved, but the 30 drawn mutants and their survivors are those of release 1.3's draw: 3, 6, 13, 25, 29 and 30,
each for the reason given above and in ``signoff/pending``. The mutants check of the 1.25 GHz grade on release 1.4's
RTL (run m1g25-13fd371, ``signoff run signoff/atoll_tc_1g25.toml --only mutants -j 3`` from a clean clone of commit
13fd371, 39 min) caught 24 of 30 with mutants 4, 24 and 28 proved equivalent and 17 and 19 set aside. The landing
check of commit ece6b75 (``.ci/run`` from a clean clone, beside the release run) caught 24 of 30 with 24 and 28 proved
equivalent and 4, 17 and 19 set aside by rule. The whole sign-off run head-13fd371 gave the same verdicts as that landing check, mutant for mutant.

Control mutant 96 (``redecide_bit``) is gone with the logic it changed. The control draw caught 19 of 20 in all three runs
(bar 14), with 103 equivalent and one survivor, 110: ``write_word`` stuck at 0 as the condition of the block that sets
``out_append`` in port I's rewriter. ``out_append`` is set only for an engine frame whose last word holds more than
four bytes before its FCS, and both engine frames are 68 bytes before the FCS, so their last word holds four bytes and
the FCS fits in it. The mutant therefore changes no signal, for the reason of survivor 29.

Not checked, and weaknesses
---------------------------

- The reopening edge of a receive port was measured at the bench's nominal receive clocks. The seventh-edge case near a
  core_clk edge comes from the phase sweep, not from a proof, and the test checks only phases away from it.
- The AXI figure after a core reset holds for a release in the first half of a cfg_clk cycle. The other half was not run.
- The probe compared outputs only at the falling edge of their own clock. ``scan_out`` was not compared.
- The transmit sweeps ended at the copy's watchdog after 6 and 5 of the 10 planned resets, and none of those resets
  happened to cut a frame on the wire, so they exercise a non-zero pointer rather than a cut frame. The ``release``
  test's transmit reset does cut frames.
- ``probe-head`` compared the unchanged bench of the committed tree, so its ``pdelay`` runs used layer-2 requests only.
