make-signoff-5: the whole flow from a clean checkout of 2a661fd
===============================================================

``make signoff`` on a fresh clone of commit 2a661fd, with an empty HOME and
an empty build folder, 8 threads a stage and ``-j 4`` for each sign-off run.
At that commit the flow is that of top-route-13: top-route-9's tree, the
band tree's route guides set by the flow, the lane's new view, the new
grid and the shift-mode hold stage. top-route-13 was built from
make-signoff-4's lane and placement, so this run shows whether its
figures rebuild from committed files alone.

Layout
------

======================= ======== ================================================
step                    result   note
======================= ======== ================================================
lane layout             pass     2,372 s
top layout              pass     11,083 s
views, manifest, load   pass     184 s; every view of both levels loaded at SS
                                 and FF
======================= ======== ================================================

The lane's routed netlist, LEF and Liberty files have the checksums of
make-signoff-4's, which are lane-route-4's. The top came out identical with
top-route-13: the same final netlist (the same checksum), stage logs from
4_cts to 6_final that match line for line once times and paths are left
out, and the same layout picture (runs/horcajo_dps_route_13.png, which
``make top-picture`` wrote again with the same checksum).

Sign-off
--------

The lane: SIGNOFF OPEN on mutants alone, 26 passed, with the figures of
lane-signoff-2 (setup +31.3 ps, hold +7.2 ps, 4,299.3 um2, 12.36 mW,
IR 0.41%).

The top: ``signoff run signoff/horcajo_dps.toml --release -j 6`` on these
databases (release-bars-2), beside the checkout's lane sign-off:

====================== ====================================== ======================================
figure                 make-signoff-5                         top-route-13
====================== ====================================== ======================================
setup                  +6.4 ps SS (func), +6.6 ps SS (shift)  the same
hold, functional       +33.0 ps SS, +16.5 TT, +5.8 FF         the same
hold, shift            +33.0 ps SS, +16.5 TT, +4.9 FF         the same
IR drop                1.94% VDD, 1.50% VSS (limit 2%)        the same
power at TT            150.67 mW                              the same
port skew              70.5 ps (limit 200 for hclk)           the same
clock slew at TT       40.9 ps                                the same
cell area, wire        2,610.6 um2, 561,615 um                the same
mutants, coverage      27 of 30 (19 of 20), 96.3%, 95.1%      the same
DRC, LVS               0 in 265 of 1,323 windows, pass        the same
====================== ====================================== ======================================

The script's own top sign-off (``--record -j 4``) gave SIGNOFF OPEN on
levels alone, 28 passed, with the same figures; it wrote them into the
checkout's runs/signoff.csv (cell area, hold and setup slack, power,
timed endpoints and wire length changed from top-route-9's), and views/MANIFEST.rst
with this run's checksums. Both files are taken over.

Own checks
----------

The script runs the own checks after both sign-off runs. So that their
results were known within the session, they were also run by hand on the
same checkout's files, into a separate build folder: the simulations on
the routed databases, and the flat checks on the netlist and parasitics
that the top's ``--release`` run wrote, with the script's own lane
sign-off.

=================== ======== ==========================================================
step                result   note
=================== ======== ==========================================================
scan-shift lane     pass     4 of 4 chains, 5,329 scan flops
scan-shift top      pass     8 of 8 chains, 44,809 scan flops on chains
four-state          pass     lane 6 of 6, top 7 of 7 control outputs
gray-report         pass     127.4 ps and 40.5 ps at SS, 66.1 ps and 20.4 ps at FF
flat-timing         pass     func setup +5.6 ps (SS), hold +31.1 ps (SS) and +5.8 ps
                             (FF); shift setup +6.6 ps (SS), hold +31.1 ps (SS) and
                             +4.9 ps (FF)
flat-clocks         FAIL     579.8 ps (met) and 140.1 ps at SS; rx_clk 145.5 to
                             146.4 ps and 24.9 to 25.1 ps
slvt-share          pass     2.92% of 230,534 cells, 1.88% of the top's own
=================== ======== ==========================================================

Every figure is top-route-13's. The script's own runs of these checks, skew-long
and the ten checks on bad inputs had not ended when this record was
written, so its closing line is not given here.

Against release 1.0
-------------------

Release 1.0's layout (top-route-7, rebuilt by make-signoff-2) missed port
skew (59.6 ps against 50), flat timing (setup -30.0 ps, hold -18.3 ps) and
flat clocks (685.3 ps and 224.3 ps). This layout meets port skew (core_clk
17.6 ps) and flat timing, meets core_clk insertion, and brings the skew to
140.1 ps. Every figure that release 1.0 met is met here. Three figures
moved the wrong way within their limits or with no limit: setup at SS is
+6.4 ps against +10.1, the top's IR drop on VDD 1.94% against 1.92% (with
the lanes now at their own bench's 12.36 mW rather than 7.57 mW), and
power 150.7 mW against 112.3 mW, of which the lanes' new bench accounts
for 8 x 4.79 = 38.3 mW; the top's own cells draw 6.26 mW against 6.25 mW
in top-route-9. The top's cell area is 2,610.6 um2 against 2,450.8 um2 in
top-route-9 (17,494 placed cells against 16,068), from the repairs that the lane's new view
asked for (make-signoff-4) and the shift-mode hold stage.
