top-route-8: the partition view against flat timing, and a failed rebuild
==========================================================================

This run traced why the top's sign-off passes the paths across the
partition pins that flat timing fails (top-route-7: setup -30.0 ps and hold
-18.3 ps flat), and rebuilt the top with the fixes. The rebuild routed clean
but missed setup by 127 ps, so it was not adopted. The flow on main is
unchanged and still builds top-route-7. The scripts of this run are commits
d05822f to bee0bfe of the repository, kept off main.

Cause: the lane's timing view
-----------------------------

The lane's Liberty view comes from OpenSTA's write_timing_model, one corner a
session. Read against the lane alone and against flat timing on top-route-7,
it differs from the lane in three ways.

- Each input gets one setup and one hold value, taken at the input
  transition of the SDC that writes the view. That SDC has no driving cell,
  so the values hold for a transition of zero. The top delivered up to
  294 ps at the lane pins (1,826 of 3,608 inputs over 60 ps). At
  u_lane7/seq_sol, whose pin saw 157 ps, the view gave a rise setup of
  -11.8 ps, while flat timing needed about 112 ps through the input's hold
  buffer (106.5 ps at zero transition, 162.6 ps at 157 ps). This is the flat
  setup miss of -30.0 ps, which the top read as +43.0 ps.
- Each output gets one arc, the late one. For hold the top reads the same
  arc, derated to 0.95.
- The writer ignores set_timing_derate. res_data[11] reads 302.2 ps at
  1.44 fF with and without the lane's derates. Against the flat early path
  (263 ps) the top's derated copy of it (287 ps) is 24 ps late, which is the
  flat hold miss at u_merge/data_in[203].

Fixes tried
-----------

- The view takes its setup values from a second model with every data input
  at a 100 ps transition, and sets 100 ps as each input's max_transition, so
  that the top must hold its slew there. Its hold values and output arcs
  stay at zero transition, the fastest data. Read on top-route-7's netlist,
  the new view gave u_lane7/seq_sol +6.2 ps (flat -30.0 ps at 157 ps) and
  u_lane3/scan_in[0] -10.8 ps.
- The top's repairs add the remaining gaps as clock uncertainty on the pins
  that time against the view: 20 ps of setup and 15 ps of hold at the
  partitions' clock pins, and 25 ps of hold at the 472 top registers that
  capture from a partition.
- The far taps go back beside their eighth buffers after the tree is built
  and stay fixed there. The tree builder had moved them towards their sinks:

      TRUNK clock_far_tap_1 back by 50.6 um to its eighth
      TRUNK clock_far_tap_2 back by 61.4 um to its eighth

- Clock slew past 60 ps at a leaf is fixed by a copy of the leaf buffer on
  the same input, in place of a buffer in series, which delayed two port
  registers to 59.6 ps of port skew in top-route-7.
- The final ECO round balances the taps again on extracted wires.

An earlier build with the clock changes alone (d05822f) was stopped at the
ECO's full route, so that two detailed routes did not run beside the clean
checkout's. Its first ECO round split four leaves as intended.

What happened
-------------

====================================== ============ =================
step                                   top-route-7  this run
====================================== ============ =================
slew violations found at placement     32           732
setup, hold after the tree stage (ps)  +63.2, \-    +6.6, +5.0
first ECO round, setup before, after   +12.6, +12.6 -83.0, +3.0
final round, setup after its repairs   +11.4        +0.15
final route, setup (ps)                +10.7        -127.0
slew at the lane pins, worst (ps)      \-           440.0 (limit 100)
====================================== ============ =================

Every figure in the table is the flow's own report at SS (top-route-7's
sign-off read +10.1 ps where its flow read +10.7). The repair rounds of this
run include the margins above. Sign-off and the own checks were not run on
it.

Three things went wrong, in this order.

- The final round stopped when the balance removed a delay buffer under the
  incremental global route:

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  A second try routed the round from a full global route. Its repairs met
  setup on the old wires, and on the new ones the coefficient bus missed by
  161 ps (u_lane0/coef_data[170]). A third try went back to the incremental
  route and only added delay buffers. With none removed, the top's
  registers stayed 46 ps after the partitions' (590.4 against 544.3 ps):
  the balance on global-route wires had added three buffers to the local tap
  against a target of 636.3 ps, which read 544.3 ps once extracted.
- The 100 ps limit at the lane pins made the ECO rounds' wire repair buffer
  many more nets, and with the hold cells freed for hold repair it took
  HB1xp67 delay cells as wire buffers: 46 in the first round and 23 in the
  last. The worst path runs through one of them:

      189.99 1197.22 ^ wire18997/Y (HB1xp67_ASAP7_75t_L)
      -126.98   slack (VIOLATED)

- Those cells were placed on extracted wires that their own new nets
  lacked, so each round's repairs read them as met.

Next
----

- Keep the delay cells out of wire repair in every ECO round and free them
  for hold repair alone.
- Balance the local tap on extracted wires only, with removals done ahead of
  the incremental global route.
- Estimate the new nets of an ECO round before its setup repair ends.
- Rebuild from the placement with the new view and judge the lane pins'
  slew and setup at global route before any detailed route.

The view's cause stands as found. The flat-timing and port skew rows of
signoff/pending keep their top-route-7 figures.
