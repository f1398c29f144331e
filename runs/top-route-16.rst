top-route-16: horcajo_dps with its falling-edge sinks on taps of their own
==========================================================================

``make top-final`` at 8 threads on the build folder of top-route-15: every
stage up to 5_6_flat_eco was up to date and was kept. 5_7_eco_shift was made
again at commit 9bb10ac, whose route code had moved into
flow/tcl/route_changed.tcl and flow/route_retry.sh, and wrote a database
with the same MD5 as top-route-15's. The new stages 5_8_eco_clock (commit
37d1712) and 5_9_trunk_route (commit 181ad90), 6_final and the GDS were made.
Then ``signoff run signoff/horcajo_dps.toml --record -j 5`` on the lane of
lane-route-5, the hand-off views and the own checks.

Cause
-----

On top-route-15's sign-off netlists and parasitics (flat, SS, late), the
latest core_clk sink was the lockup latch scan_lockup_1 at 595.2 ps, whose
rising edge arrived at 539.2 ps: every buffer of the tree passes the falling
edge more slowly, and the latch opens on it. The frame sequencer's registers
on the same leaves read 548.2 ps rising and 605.0 ps falling. Of the top's
fourteen lockup latches nine hung on the local tap, one on far tap 0, one on
far tap 2 and three on the AHB tap, each in a tree whose mean rising-edge
arrival the balance stages set. On the flow's extraction of 5_7_eco_shift
(midway between early and late, SS) the local tap's latches opened 28.5 to
85.1 ps after the mean of its registers, 472.9 ps.

5_8_eco_clock
-------------

The stage (flow/eco_clock.sh, flow/tcl/eco_clock.tcl,
flow/tcl/fall_taps.tcl) runs two steps on the routed database, each on the
extraction of its input and each routed:

- split: the falling-edge sinks of each balanced tap leave its tree for a
  fall tap beside the first buffer of the tap's delay chain, fed from it; a
  leaf buffer stands beside each cluster of them (25 um), with repeaters at
  most 50 um apart on its branch, and each leaf takes delay buffers until
  its sinks, with their new wires taken as ideal, arrive 100 ps ahead of
  the tap's rising-edge sinks. Four fall taps, nine leaves, five repeaters.
- trim: on the split's extraction each leaf takes the whole delay buffers
  (30.1 ps each) that bring its sinks nearest the tap's rising-edge sinks,
  24 in all; setup and hold are then repaired in the functional mode.

The trim read the leaves, on the split's extraction::

   FALL clock_ahb_tap_fall_leaf_0: sinks at 423.2 ps against 500.4 ps, 4 delay buffers, +3
   FALL clock_far_tap_0_fall_leaf_0: sinks at 400.9 ps against 494.2 ps, 0 delay buffers, +3
   FALL clock_local_tap_fall_leaf_1: sinks at 389.5 ps against 475.5 ps, 4 delay buffers, +3
   FALL clock_local_tap_fall_leaf_4: sinks at 415.6 ps against 475.5 ps, 3 delay buffers, +2

The routed wires had added 2 to 39 ps to the ideal-wire arrivals of the
split. In a trial on top-route-15's database with the leaves balanced on
ideal wires and no allowance, the fall tap's branches of up to 122 um
unrepeated, the routed wires brought the leaves 7.5 to 79.5 ps late and
gave edges of up to 130 ps at SS at the far leaves' chains; the allowance
and the repeaters come from it.

The trim's route ran the trunk's three nets along the north edge
(clock_trunk_0_out to clock_trunk_2_out) on M2 and M4, 87 to 99 um each,
where every earlier route had them on M6; their guides were unchanged, no
other net stood on their M6 track, and the drop (clock_trunk_3) came
27.3 ps later, every core_clk sink with it. Two builds of the stage gave
the same trunk: the first cleared 22 SRAM nets beside the keep-out before
the route, the second (this run) none. On the first build sign-off failed
on slack (setup -6.9 ps at SS from m_axis_tready to u_merge/m_axis_tvalid,
hold -4.7 ps in shift mode at FF from scan_in[0]), both port budgets that
follow the moved tree, and flat-clocks read insertion 582.3 ps and skew
115.2 ps, with no lockup latch among the latest sinks.

5_9_trunk_route
---------------

The stage (flow/trunk_route.sh, flow/tcl/trunk_route.tcl) reads the
extraction of 5_8_eco_clock, repairs setup and hold in the functional mode,
clears every net of the trunk and the band tree with more than 10 um below
M5, routes, and fails if one is still below::

   TRUNK ROUTE BEFORE             worst slack max -7.32, min 5.96
   TRUNK ROUTE AFTER REPAIR       worst slack max 5.64, min 5.96
   TRUNK ROUTE 1 cells added, moved or resized, 2 nets with new guides
   TRUNK ROUTE BEFORE clock_trunk_0_out: 87.4 um below M5
   TRUNK ROUTE BEFORE clock_trunk_1_out: 98.7 um below M5
   TRUNK ROUTE BEFORE clock_trunk_2_out: 98.3 um below M5

The repair read the extraction with the trunk still on M2 and M4, where the
path from m_axis_tready read -7.32 ps, and changed one cell. The route
passed 97, 87, 87, 3, 3 and 0 violations in 31 minutes; the three nets
ran 85.7, 98.3 and 96.9 um on M6 again, and no net of the trunk or the
band tree stayed below M5. 6_final reported setup +10.47 ps and hold
+5.96 ps on the flow's extraction. The stage's comment in
flow/tcl/eco_clock.tcl on the SRAMs' nets was corrected after this run
(it had named their clearing with the trunk's move, which the second
build ruled out); its code is unchanged.

The layout (M5 to M7, ``make top-picture``): runs/horcajo_dps_route_16.png.

Sign-off
--------

``SIGNOFF OPEN horcajo_dps (not signed off): 28 passed; open: levels``.
levels is open because the lane's own sign-off (lane-route-5) is open on its
mutant row alone. Figures against top-route-15:

=============================== ========================= =========================
figure                          top-route-15              top-route-16
=============================== ========================= =========================
setup func SS / TT / FF         +6.6 / +136.3 / +183.2 ps +13.9 / +117.9 / +163.3 ps
setup shift SS                  +106.7 ps                 +106.7 ps
hold func SS / TT / FF          +23.4 / +13.8 / +5.8 ps   +23.7 / +14.0 / +6.0 ps
hold shift SS / TT / FF         +23.4 / +13.8 / +5.8 ps   +23.7 / +14.0 / +6.0 ps
port skew (SS)                  56.3 ps                   56.7 ps
clock slew (TT, limit 60)       35.5 ps                   37.2 ps
IR drop VDD / VSS (limit 2%)    1.60% / 1.57%             1.60% / 1.57%
router violations, DRC, LVS     0, 0 in 265 windows, pass 0, 0 in 265 windows, pass
cell area                       2,471.8 um2               2,479.4 um2
wire length                     547,580 um                548,102 um
power (TT, workload)            150.6 mW                  150.8 mW
mutants, control                27 of 30, 19 of 20        27 of 30, 19 of 20
coverage lines / branches       97.0% / 95.6%             97.0% / 95.6%
gate simulation                 24 of 24                  24 of 24
=============================== ========================= =========================

Own checks
----------

On this run's sign-off netlists and parasitics, and its routed netlist:

=========================== ============================================= =========================
check                       result                                        top-route-15
=========================== ============================================= =========================
make flat-timing            PASS; func SS setup +14.8 ps, hold +23.7 ps;  PASS; +11.1, +23.4 ps,
                            FF hold +4.2 ps in both modes; shift SS       +4.2 ps (FF)
                            setup +106.7 ps
make flat-clocks            FAIL on skew alone; core_clk insertion        FAIL; 595.2 ps, 159.2 ps
                            550.4 ps (limit 595), skew 116.6 ps (limit
                            100); rx_clk 146.6 to 149.2 ps, skew 23.3 to
                            23.5 ps
make gray-report            PASS; 137.3 ps and 51.4 ps at worst (SS),     the same
                            69.7 and 25.3 ps (FF)
make slvt-share             PASS; 2.90% of 227,856 cells, 1.52% of the    2.89%, 1.42%
                            top's own
make scan-shift-top         PASS; 8 of 8 chains, 44,810 scan flops        8 of 8, 44,810
make four-state-top         PASS; 7 of 7 control outputs known from 78.9 ns 7 of 7
make views, views-load      22 files, each loaded at SS and FF            22 files
=========================== ============================================= =========================

flat-clocks by sink group (late): the partitions' registers 414.2 to
531.3 ps (early to late), the top's own registers 422.5 to 550.4 ps, the
SRAM clock pins 422.2 to 531.4 ps. The worst pair is
u_frame_seq/solve_pending (550.4 ps late, on the local tap) against
u_lane1/u_deskew/write_pointer[4] (414.2 ps early). Read flat on the same
netlists, the top's lockup latches open at 502.1 to 509.1 ps (the nine on
the local tap's fall tap), 522.0 ps (far tap 0) and 517.4 ps (far tap 2),
late, against 535.7 to 595.2 ps in top-route-15.

Not done in this run: the tree's form that the skew needs (signoff/pending,
flat-clocks).
