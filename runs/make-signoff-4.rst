make-signoff-4: the whole flow from a clean checkout of bf916f3
===============================================================

``make signoff`` on a fresh clone of commit bf916f3, with an empty HOME and
an empty build folder, 8 threads a stage and ``-j 4`` for each sign-off run.
At that commit the flow builds the top's clock tree of top-route-9 again,
with the lane's new timing view (lane-view-1), the hold cells kept out of
wire repair, and the power grid with M7 straps every 5.4 um and a grid of
its own over the table. No top had been built by that combination, so this
run was both its first layout and the candidate for release 1.1.

Layout
------

The lane rebuilt lane-route-4 exactly: its netlist has the same checksum,
and its sign-off figures are those of lane-signoff-2. The lane's Liberty
files are the new view's. The top took 9,333 s. Its ECO rounds went as in
top-route-9, with larger first repairs: the first round opened at -237.7 ps
of setup at the lanes' coefficient inputs, where the new view reads the
wires' slow edges (top-route-9: +12.6 ps on the old view), and closed at
+3.2 ps with 175 threshold swaps. The flat round repaired 19 paths with 16
cells.

Sign-off
--------

====================== ====================================== ======================================
figure                 make-signoff-4                         top-route-9 (make-signoff-3)
====================== ====================================== ======================================
dps_lane verdict       OPEN on mutants, 26 passed             OPEN on mutants, 26 passed
lane setup, hold       +31.3 ps, +7.2 ps                      +31.3 ps, +7.2 ps
lane power, IR drop    12.36 mW, 0.41%                        7.57 mW, 0.38%
horcajo_dps verdict    FAIL on slack, open on levels,         OPEN on levels, 28 passed
                       27 passed
top setup              +4.3 ps SS (shift), +5.0 ps SS (func)  +0.2 ps SS
top hold, functional   +9.0 ps SS, +14.0 TT, +6.9 FF          +29.2 ps SS, +19.8 TT, +10.8 FF
top hold, shift        -37.3 ps SS, -46.8 TT, -51.9 FF        +29.2 ps SS, +10.8 FF
IR drop                1.94% VDD, 1.50% VSS                   1.92% (lanes at 7.57 mW)
power at TT            150.8 mW                               112.3 mW
port skew              70.5 ps hclk (limit 200), 17.0 ps      42.9 ps scan_clk, 29.3 ps core_clk
                       core_clk (limit 50)
clock slew at TT       41.2 ps                                52.7 ps
mutants, coverage      27 of 30 (19 of 20), 96.3%, 95.1%      the same
====================== ====================================== ======================================

The shift-mode hold misses are six endpoints at SS and 34 at FF, all from
the table's access registers and the crossing synchronizers' first stages
into u_ahb_regs, for example u_coef/access_read_data[30] to
u_ahb_regs/read_result[30] (-37.3 ps at SS). In shift mode scan_clk reaches
the AHB tap about 160 ps after the local tap, and the shift round before
the full route (5_4_eco_route) repairs on global-route wires only. The IR
drop is now set at the band centre (13.6 mV at a leaf of the local tap),
no longer at the table.

Own checks
----------

=================== ======== ==========================================================
step                result   note
=================== ======== ==========================================================
scan-shift lane     pass     4 of 4 chains
scan-shift top      pass     8 of 8 chains, 44,809 scan flops on chains
four-state          pass     lane 6 of 6, top 7 of 7 control outputs
gray-report         pass     32 buses
flat-timing         FAIL     setup +3.3 ps (SS), hold +8.4 ps (SS) and +6.9 ps (FF)
                             in func; shift hold -37.3 ps (SS), -51.9 ps (FF), the
                             paths above
flat-clocks         FAIL     769.7 ps and 281.9 ps at SS (684.3 and 221.5 in
                             top-route-9)
slvt-share          pass     2.97% of 230,792 cells
=================== ======== ==========================================================

skew-long passed (SKEW PASS, 22,314 us simulated in 511 s), and each of the
ten checks on bad inputs failed on its bad input, as it must.

The core clock got worse
------------------------

Flat, the partitions' registers arrive at 607 to 616 ps late in lanes 0 to
3 and 662 to 672 ps in lanes 4 to 7 (572.5 to 622.9 ps in top-route-9),
and the top's registers up to 769.7 ps. Stage by stage on the sign-off
netlists and parasitics (late, rising edge at SS), the trunk to the centre
is within 1 ps of top-route-9, and the step from the centre to the quarters
is 28 ps slower on the west side and 53 ps on the east; the local tap comes
78 ps later. The centre's net took 172 um of M5 and no M7, against 31 um
of M5 and 6.5 um of M7 in top-route-9, for the same 317 um of M6:

======================= ======================== ========================
net                     top-route-9              make-signoff-4
======================= ======================== ========================
clock_trunk_centre_out  M5 30.8, M6 316.4,       M5 172.1, M6 317.0,
                        M7 6.5 um                M7 0 um
clock_quarter_1_out     M5 124.3, M6 167.4 um    M5 132.1, M6 158.7 um
clock_quarter_0_out     M5 53.3, M6 158.3 um     M5 57.6, M6 158.8 um
======================= ======================== ========================

With M7 straps twice as dense, the centre net's vertical runs dropped from
M7 to M5. That grid therefore cannot stay with this tree as it is: the
next layout needs the M7 pitch of top-route-9 with the table's own grid,
or tracks kept for the tree on M7.

Correction (top-route-13): the cause above is wrong. The global route's
guides of the two layouts (5_1_grt, 5_2_balance) show no M7 on the centre
net in either. In top-route-9 the router ran the net east on the band's M6
at y = 113 um; here it took M6 at y = 155 um and 183 um, over the banks,
and reached them on M5 from the band at y = 116 um, which is the extra
141 um of M5. Global routes of this run's clock tree database gave the same
detour again, and the partition pins' arrivals at global route were 439 to
514 ps here against 397 to 424 ps on top-route-9's database; with the
tree's guides set on the band row, the same database gave 343 to 351 ps
(the trial in top-route-13).

Summary
-------

The script's summary line was "22 passed, 4 failed" (lane_signoff,
top_signoff, flat_timing, flat_clocks). The layout is not a release candidate: besides the
shift hold misses, which the stage of top-route-12 repairs, core_clk is
85 ps later and its skew 60 ps larger than in release 1.0's layout.
runs/signoff.csv and views/MANIFEST.rst, which the run rewrote in its
checkout, are not taken over.
