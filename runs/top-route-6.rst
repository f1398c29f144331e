top-route-6: the top on lane-route-4, with the ECO stages
=========================================================

``make top-final`` at commit 17fa0b7 on an empty build folder with the lane
of lane-route-4 (the lane that the committed flow builds), 8 threads. Then
sign-off without drc (``signoff run signoff/horcajo_dps.toml --only ... -j 8``),
drc in a run of its own (``--only drc --out build/signoff_drc -j 4``), and
the own checks on that run's netlists and parasitics. Against top-route-5
this build has the lane of lane-route-4 and the ECO's clock slew round.

Flow
----

==================================== ============ ============
step                                 top-route-5  this run
==================================== ============ ============
hold buffers, tree stage (func)      137          291
hold buffers, shift stage            2,233        2,190
ECO cells, functional round          23           10
ECO cells, shift round               51           186
detailed route, last pass            0            0
hold buffers in the final netlist    \-           2,859
cell area, utilization               71,271, 55%  71,320, 55%
==================================== ============ ============

The ECO's functional round put buffers on five clock nets (eleven registers)
whose clock slew at SS was over 60 ps, and took hold from +2.53 to +6.63 ps
on extracted wires. The shift round read -80.8 ps on global-route wires and
left -7.7 ps (RSZ-0064); sign-off on extracted wires found in shift mode only
the -2.1 ps endpoint that functional mode shares.

Sign-off
--------

drc passed in its own run (0 markers outside the rules that stock blocks
break too, on the 265 of 1,323 windows that the deck ran); the M6.W.3
markers of top-route-4 are gone with the trunk's single width. 20 checks
passed in the run without drc, among them gatesim (24 of 24),
power (112.3 mW on the workload at TT), IR (1.92% VDD and 1.73% VSS against
2%), lvs, routing and mutants (27 of 30, control 19 of 20). Clock slew now
passes (48.1 ps at TT, 0 of 2,200 pins over 60 ps). What remains:

============ ========================================================= ======================================
check        miss                                                      cause
============ ========================================================= ======================================
slack        hold -2.1 ps at FF in both modes, 2 endpoints             u_merge/select_beat[37] to queue_0[37]
electrical   2 pins over 320 ps at SS: 345 ps and 324 ps               see below
clocks       port skew 55 ps at SS on 15 of 68 port registers          see below
levels       the lane's own run is open on mutants                     lane-route-4
============ ========================================================= ======================================

The tree builder gave the local tap a level-two net (clknet_2_2_0, a BUFx8)
that reaches 12 leaf buffers from 313 to 522 um across the band. Its far end
has 324 ps of slew at SS, and the leaves there are late. The ECO's repairs
ran on the first route's wires, and the second full route changed them,
which also left the 345 ps slew on u_frame_seq/_1901_ (an INVx1 driving lane
7's seq_slot pin 150 um away). The worst port register, m_axis_tdata[12], is
on clknet_leaf_4, whose feed passes a wire repair buffer (wire9764) that
repair_clock_nets added; why its 15 port registers sit 55 ps after the mean
was not traced further.

The chain-end crossings of top-route-5 are listed as scan crossings (two
chains end on hclk registers whose outputs also drive scan_out, which has no
function outside shift mode). Rerun with the updated lists, crossings,
equiv, rtl and constrained pass, and slack, electrical, clocks and levels are
open on their rows.

Own checks
----------

=========================== ============================================ =======
check                       result                                        verdict
=========================== ============================================ =======
flat-clocks                 core_clk insertion 672.2 ps, skew 320.8 ps;   FAIL
                            rx_clk 145.6 to 147.6 ps, skew 24.9 to 25.1
flat-timing                 func SS setup +26.0, func hold +19.8 SS /     FAIL
                            -4.9 FF (15 endpoints, u_bank5 write data),
                            shift hold -264.6 SS / -187.7 FF
slvt-share                  passes                                        PASS
=========================== ============================================ =======

flat-clocks, sinks at SS:

=========================== ======== ========
sinks                       early    late
=========================== ======== ========
top registers               331.8    672.2
SRAM clock pins             461.7    576.6
u_lane0 to u_lane7          445.8    586.4
hclk registers              551.8    726.6
=========================== ======== ========

Every partition's registers arrive by 586.4 ps, within the 595 ps limit, and
the SRAMs by 576.6 ps. The misses are the top's own sinks: the scan lockup
latches, which hang on the partitions' branch nets beside their pins (early
at 332 ps), and the registers behind clknet_2_2_0 (late up to 672 ps at
u_coef/request_check_2[6], which the ECO's clock slew round put behind a
buffer of its own on clknet_leaf_8).

The worst flat shift hold endpoints are the lanes' synchronizer first stages
(u_laneN/u_elastic/u_sync_flush_to_write/stage1 at -264.6 ps); the report
lists the worst five of the 40 violations, so the others were not read. The
lane's shift constraints drop the hold check into those D pins, because the
first stages are on no chain and only their second stages, which load from
their scan inputs in shift mode, read them. The flat script reads the top's
constraints only, so it times them. The flat functional hold miss at FF is
on the banks' write data, which leaves a lane and returns through its adder;
at the top with the lane's timing view these endpoints pass.

Not done in this run
--------------------

- A second ECO round. Each round routes the whole top again, and its repairs
  are judged on the previous route's wires.
- The lockups' clock. They belong on the top's local tree, where the flops
  on both sides of them are balanced, and the stitch should end each chain on
  a core_clk register.
- The flat script's use of the partition's shift-mode exceptions.
