lane-hold-1: why the lane takes 5,710 hold buffers
==================================================

Study on the databases of lane-route-3 (commit 7c95fdb), at placement
parasitics in the SS and FF scenes of the flow. No stage of the flow was
rerun and nothing here is built into a layout yet.

The lane ends with 5,710 HB4xp67 hold buffers, about 22% of its 25,900 placed
cells. The tree stage (functional constraints, scan_en free, 10 ps margin)
inserts 2,779 and the shift stage (shift constraints, 20 ps margin) 2,931.
Global routing adds none. We stripped the tree stage's buffers from
4_cts_tree.odb and repaired again: 2,776 buffers, with the starting WNS of
-12.50 ps and TNS of -2,541 ps against -12.50 and -2,555 in the stage's log.
Shift repair at 20 ps on the same database gave exactly the logged 2,931.

Where they sit
--------------

========================= ================================================ ========= =======
stage                     path                                             endpoints buffers
========================= ================================================ ========= =======
tree, func, 10 ps         QN to SI scan links, core_clk                    2,747     2,750
tree, func, 10 ps         QN to SI scan links, rx_clk                      29        29
tree, func, 10 ps         functional D paths                               0         0
shift, 20 ps              QN to SI scan links                              2,171     2,171
shift, 20 ps              core-side input ports to their registers         412       514
shift, 20 ps              lane_data and lane_ctrl to the rx registers      33        231
shift, 20 ps              synchronizer and pipeline D pins, scan_in        15        15
========================= ================================================ ========= =======

No functional path needs a buffer. The causes stack:

- Scan order across clock leaves. Every violating link after the tree joins
  flops on two different leaves, and not one link within a leaf violates. The
  serpentine by location crosses a leaf on 3,564 of 5,329 links. 2,181 of the
  violators join two of the 72 gated rows (u_deskew and u_results), whose
  branches the tree builder puts behind the clock gates with no common path,
  about 25 ps earlier than the register leaves.
- The 20 ps shift margin. A link between two flops on one leaf has about
  16 ps of hold slack at FF (31 ps of clock-to-QN, less 10 ps uncertainty and
  5 ps hold), so it can never meet 20 ps without a buffer. Shift repair gives
  2,931 buffers at 20 ps, 644 at 10 ps and 643 at 6 ps.
- The rx tree in shift mode. The tree builder padded the core_clk input of
  the rx clock mux with 13 delay buffers, so in shift mode the rx leaves
  arrive at 579 ps (SS) against 207 to 244 ps for the core leaves, and each
  lane input takes 7 buffers.
- Shift input budgets. The shift SDC gives every input a 0 ps minimum from
  the core mean arrival, against 50 ps in functional mode, and the port
  registers sit on late leaves.

The SI pin's own hold time (4.7 ps median at FF) is a small share.

A gap in the shift stage showed up as well. hold_shift.tcl holds scan_en at
1, and the clock gate's model then passes only the falling edge to the gated
rows, so 2,618 of the 5,329 SI pins have no hold check in that stage. The
tree stage times them with scan_en free, and sign-off times them in shift
mode, so no miss escaped (lane-route-3 signed off shift hold at +0.7 ps).

Trial fixes
-----------

Measured by rerunning hold repair on scratch copies of 4_cts_tree.odb:

================================================================= ========== =========== =======
fix                                                               tree stage shift stage total
================================================================= ========== =========== =======
as built                                                          2,779      2,931       5,710
shift margin 6 ps                                                 2,779      643         3,422
chains grouped by gated row, margin 6 ps, scan_en free in shift   349        644         993
all of the above, 50 ps shift input minimum, rx mux unpadded      349        33          382
================================================================= ========== =========== =======

Grouping the chains by the flops' clock net is known before the tree, so the
stitch can do it at placement. A leaf order after a trial tree gave 413,
no better. Repairing at global route instead of after the tree changes the
count by under 1%, but a shift-mode pass there would remove the reason for
the 20 ps margin, which was set because global routing took shift slack
away. Grouping lengthens the scan wire from 11.0 to 19.9 mm, about 5% of the
routed total.

Not done
--------

None of these fixes is in the flow yet. Each changes the lane, and the top
must then be built again on the new lane, which did not fit beside the top's
own closure work of this pass. The reordering was tried after the tree on the
same database, not through placement and the tree, and nothing was routed in
detail or checked at sign-off. Capture mode has no constraint file of its
own; the D-pin checks of the shift SDC stand in for it.
