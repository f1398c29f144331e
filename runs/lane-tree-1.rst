lane-tree-1: the lane's core_clk tree, measured and rebuilt once (a study)
==========================================================================

The budget of the plan leaves about 10 ps of flat skew for the top once the
partitions' own registers are counted, so we measured what the lane's own
tree gives and tried to shorten it. Nothing here is in the flow. Every
figure is the rising edge at SS with the 5% derate, from the lane's core_clk
pin driven by a 25 ps ramp (the SDC's BUFx4 driving cell adds about 23 ps
that the top does not have).

Tree of record
--------------

lane-route-4's routed database with its sign-off SPEF:

========================== ====== ======================= =======================
branch                     sinks  late min / mean / max   early min / mean / max
========================== ====== ======================= =======================
ungated registers          2,542  168.9 / 179.0 / 188.9   145.1 / 153.1 / 161.1
u_deskew rows (64 gates)   2,048  173.5 / 183.6 / 198.0   143.6 / 151.8 / 163.9
u_results rows (8 gates)   384    178.2 / 182.6 / 187.9   146.4 / 150.2 / 154.8
all                        4,974  168.9 / 181.2 / 198.0   143.6 / 152.4 / 163.9
========================== ====== ======================= =======================

The late spread is 29.1 ps, and the latest late arrival less the earliest
early one is 54.4 ps. The clock gate (ICGx1_ASAP7_75t_R, 35 to 40 ps) is the
slowest stage of the tree. The tree builder matched it on the ungated side
with two delay buffers (about 40 ps) and a pair of buffers in series. The
latest row, u_deskew g_row[41], sits behind 20.7 ps of wire on the first
net of the gates' tree, which reaches gate clusters up to 25 um away.

The 106 to 229 ps that the lane's tree stage reports is no spread at one
corner: report_clock_latency takes the early minimum at FF and the late
maximum at SS.

Variants
--------

Six variants were built from lane-route-4's placed database, each for one
cause above, and read at placement estimates. The one kept for routing
replaces the clock gates with ICGx2_ASAP7_75t_SL after placement and groups
the gates in clusters of at most 8 within 15 um
(``-macro_clustering_size 8 -macro_clustering_max_diameter 15``). Larger
sink clusters made the remaining stages slower, ICGx4 gates driving their
rows directly spread the rows over 64 ps, and a trunk of BUFx16f and
BUFx12f sped up the ungated side alone.

That variant was routed with the flow's detailed route and final stages
(0 router violations, no antenna violation) and extracted:

=============================== ===================== =====================
figure                          lane-route-4          variant, routed
=============================== ===================== =====================
late mean, all sinks            181.2 ps              151.5 ps
late spread                     29.1 ps               24.0 ps
late max less early min         54.4 ps               44.5 ps
spread of the 64 deskew gates   22 ps                 7.2 ps
insertion for the top           188.3 ps              160.7 ps
(clock_insertion.tcl)
setup WNS, SS and FF            28.66 ps, 154.62 ps   34.91 ps, 156.28 ps
hold WNS, SS and FF             31.13 ps, 7.19 ps     30.96 ps, 6.91 ps
core_clk tree buffers           543                   532
hold buffers                    895                   851
cell area                       4,332 um2             4,324 um2
=============================== ===================== =====================

Timing figures are the final stage's own report in functional mode, not
sign-off's. The ungated registers now come 11.5 ps before the gated rows on
average, since their delay buffers went and nothing slowed them to the
faster gates, so a balance of the two sides would take a few more ps off
the spread.

For the budget, the lane can give about 10 ps of the skew (the late max less
early min, 54.4 to 44.5 ps) and about 3 ps more through the derate on 30 ps
less latency. That does not close the gap that the plan names on its own.

Not run
-------

- Sign-off of the variant, its views, shift-mode timing, the FF clock
  tables and its GDS.
- Flat timing with the top, whose tree would first have to be balanced to
  the lane's new insertion (160.7 ps).
- The gate cell change belongs in the clock gate wrapper of the flow's
  cells, since ICG cells are barred at synthesis. It was made here on the
  placed database.
