bench-cases-1: three faults in the RTL, their cases and mends
==============================================================

Each fault below has a case in a testbench that fails on the RTL of ab5e651
and passes on the mended RTL (commits 0ea0015, 2862ae8 and f6bcfff). The
sign-off benches were run with ``signoff run ... --only lock,design,bench``,
each in a folder of its own, on ab5e651's RTL with the new benches and on the
mended RTL. The reset edge bench runs with ``make reset-edge``.

Frame end in the deskew FIFO
----------------------------

After the release of a frame's last position the lane set its own expected
position to (T, SUBFRAMES + 1, 0), since it adds one packet to the released
position and cannot know the frame's length. A packet sent after the frame's
end with the old tag (as a sensor sends when SUBFRAMES is lowered while it
runs) was then held, and a head of tag T + 8 was dropped as behind. The lane
now takes E from seq_pos in every slot without a release and judges no head
between a release and its next slot.

Cases: the lane bench's deskew run (a whole subframe after a frame's end, then
a head 7 tags ahead of the next frame), and the top bench's errors run (a
whole extra subframe after the frame of tag 3, one extra packet after the frame
of tag 4). Lines from ab5e651::

   dps_lane deskew  BENCH FAIL lane holds a packet behind the next frame (test deskew, 8770000 ps)
   dps_lane deskew  BENCH FAIL lane does not hold a head 7 tags ahead (test deskew, 11891000 ps)
   horcajo_dps      fail run/test=errors: BENCH FAIL event counter (test errors, 9732000 ps),
                    after: counter 0x024 read 15, expected 7 to 7
   horcajo_dps      BENCH FAIL frame_sync pulsed for a packet past the frame end (test errors, 13570000 ps)

The last line comes from a copy of the bench with the extra subframe taken
out, to show that the extra packet alone fails too.

Stale frame starts while the sequencer waits in resync
------------------------------------------------------

With CTRL.enable = 0 the sequencer stays in resync and adopts no tag. Each
lane kept its oldest frame start, filled its FIFO behind it and counted every
later packet as an overflow, and at the enable the sequencer adopted the stale
tag. In resync a lane now drops a frame start as soon as another packet
completes behind it. The interface specification (Gap timeout and
resynchronization) states the new rule in place of the old one.

Cases: the top bench's gap_abort run (three frames sent while disabled, the
enable written inside the fourth) and its resets run (a core reset with hclk
stopped and the sensor running). Lines from ab5e651::

   fail run/test=gap_abort: BENCH FAIL event counter (test gap_abort, 8400000 ps), after: counter 0x028 read 168, expected 0 to 0
   fail run/test=resets: BENCH FAIL event counter (test resets, 20691000 ps), after: counter 0x028 read 24, expected 0 to 0

On the mended RTL the frame started after the enable gave its first result
353 core cycles after its last word (gap_abort), and after the core reset 348
cycles (resets). The check allows 600.

The deskew and early runs of the lane bench opened with two packets sent in
resync and released after both had arrived. Under the new rule the lane drops
the first of them, so both openings now release the frame start before the
next packet completes, as the top's sequencer does within about 30 cycles.

rx reset inside the setup window
--------------------------------

dps_reset_sync asserts its output between clock edges, and the lane used it as
the synchronous reset of the rx domain. A reset arriving inside the setup
window reached the flush request's edge detector in two cycles, so no flush
was requested and one more packet was lost than the specification allows.
The rx and AHB synchronizers now take the assertion on the next clock edge.

Zero-delay simulation cannot show this, and the sign-off bench may not reach
inside the design, so the case is a bench of its own
(tb/reset_edge/dps_lane_reset_edge_tb.v, Icarus). It holds write_request at
its old value for one edge when its reset net changed less than 20 ps before
that edge. Lines from ab5e651::

   reset 2: rx_rst_n fell 5 ps before an rx_clk edge, write_request held at 1 edge(s), no flush requested
   position 2.0.5: zero-filled, its own words expected
   zero-filled releases: 3, expected 2
   RESET EDGE FAIL lost flush: reset 2 requested no flush and position 2.0.5 was zero-filled

``make reset-edge-bad`` puts the synchronizer back on its asynchronous output
with a patch (tests/faults/reset_edge_async_assert.patch) and must fail with
these lines; both targets run in CI.

Results
-------

=========================== ================= ====================
bench                       ab5e651           mended RTL
=========================== ================= ====================
dps_lane, twelve runs       deskew fails      all pass
horcajo_dps, twelve runs    errors, gap_abort all pass
                            and resets fail
reset edge                  fails             passes
=========================== ================= ====================

``make skew-long`` on the mended RTL passed its three cases (extremes and
seeds 1 and 2, four frames of 2,048 subframes each)::

   words traced: 16777216 of completed frames, 16777216 accumulate slots, 0 empty
   words lost: 0
   results checked: 8192, differing: 0
   largest lane-to-lane skew at the receiver: 11.99 words (119.89 ns, position 41550)

The top bench's twelve runs take 21.6 s of simulation (20.7 s before), and
the lane bench's 3.0 s (2.7 s). A CI dry run on a fresh clone of d417ab3
gave 14 passed, 0 failed in 19 min 29 s. The lane's mutant bar is unchanged
at 25 of 30 with the same five survivors.
