# horcajo-dps

horcajo-dps is one slice of a SPAD depth camera processor in ASAP7. Eight
serial lanes at 100 MHz (each on its own recovered clock) bring photon counts
of a 64 x 32 pixel tile, eight gates per pixel. The slice adds them into
accumulator banks over up to 2,048 subframes, and at frame end every pixel is
solved for depth, amplitude and ambient and sent in raster order on
AXI4-Stream, all at a 1.0 GHz core clock. Two levels are hardened: dps_lane
(the lane partition, placed eight times) and horcajo_dps (the top, with eight
256x128 banks and a 64x256 coefficient table).

![horcajo_dps routed, M5 to M7, run top-route-9](runs/horcajo_dps_route.png)

The design is not signed off. Both levels are routed to GDS with no router
violation and have had a full sign-off run in both modes and at three corners
(runs/lane-route-4.rst, runs/top-route-9.rst). dps_lane is open on its mutant
bar alone (runs/lane-signoff-2.rst). horcajo_dps passes every check but
levels, which is open on the lane's mutant row; its setup margin at SS is
+0.2 ps. Flat timing across both levels passes in both modes at SS and FF
since top-route-9, whose last stage repairs the top against flat timing at
the partition pins. The largest miss is the core clock across the levels:
flat, its insertion is 684 ps and its skew 222 ps against 595 ps and 100 ps
in top-route-9, and 579.8 ps and 140.1 ps in top-route-13, the flow of
this commit (insertion met, skew open). Each open item is listed with its
figure in signoff/pending.
Under the release bars, which count each design's own bench alone, each
level misses one bar: the lane its mutants (25 of 30 by the lane testbench)
and the top its levels row, which follows from it (runs/release-bars-1.rst).

The flow at this commit builds the top's clock tree of top-route-9 (a
buffered trunk to the band centre, a binary tree to the partition pins and
taps for the top's own sinks, balanced at global route). To that flow it adds
the lane's new timing view (runs/lane-view-1.rst) with the hold cells kept
out of the top's wire repairs, a power grid with M7 straps every 5.4 um and
its own grid over the table, for the lanes' power on the lane testbench,
which is the lane's own bench (lane-signoff-2), and a last stage that
repairs shift-mode hold on extracted wires (5_7_eco_shift). Its layout
without that stage, from a clean checkout (runs/make-signoff-4.rst), missed
shift hold by 51.9 ps between the table and the AHB registers, and its
core_clk came to 769.7 ps and 281.9 ps, worse than top-route-9, because the
global router moved the band tree's runs off the band (first put down to
the denser M7 straps; the guides show otherwise). The last stage on those
databases (runs/top-route-12.rst) removes the hold misses, and the flow now
sets the band tree's route guides itself (flow/tcl/trunk_guides.tcl). The
top built so on make-signoff-4's lane and placement (runs/top-route-13.rst)
passes every sign-off check but record (a comparison with top-route-9's
area, power and wire length) and levels, with setup +6.4 ps, hold +4.9 ps,
IR drop 1.94%, flat timing passing, and core_clk at 579.8 ps and 140.1 ps.
No `make signoff` has run on this commit, so the layout of record stays
top-route-9, and the figures below are its own; where a row names
top-route-13, that run's figure stands beside it.

The fourth form of the tree (an inverter trunk and tree on lines above the
banks, region taps and inverter-pair chains, commit cf0e616 and
doc/plan.rst) is not in the flow: its trials (runs/top-route-10.rst,
runs/top-route-11.rst) brought core_clk to 584.5 ps and 134.9 ps at
detailed routing, and its best layout through the ECO rounds and sign-off
(top-route-11) to 625.0 ps and 144.9 ps, with setup, hold, slew and IR
misses that top-route-9 does not have.

Release 1.0 is commit e886a72 (doc/release-1.0.rst). A clean checkout of it
rebuilt every figure of lane-route-4 and top-route-7 with `make signoff`
(runs/make-signoff-2.rst). The top figures below are from top-route-9, and a
clean checkout of eb3380b rebuilt every one of them, with those of
lane-route-4, in `make signoff` (runs/make-signoff-3.rst).

RTL freeze: the RTL is frozen at commit 50f905d, with the top's scan chain
connections of 3ae62c7 (the partitions' chain ports connected in the RTL, for
the equivalence and RTL checks). From here on an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Targets and results

Figures are at SS with the 5% derate unless a corner is named, from sign-off
runs on extracted parasitics. Lane figures are from lane-route-4 (commit
6c04ad1). Top figures are from top-route-9 (commits 56f78f2 and 25c36ca, RTL
of 3ae62c7) on that lane, or from top-route-7 where that run is named. Paths through the SRAMs rest on their typical-only views and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, dps_lane | WNS >= 0 at 1.0 GHz | +31.3 ps (SS), +154 ps (FF) | lane-route-4 |
| hold, dps_lane, func | >= 0 at every corner | +31.1 ps (SS), +7.2 ps (FF) | lane-route-4 |
| hold, dps_lane, shift | >= 0 | +17.5 ps (SS), +7.2 ps (FF) | lane-route-4 |
| core_clk setup, horcajo_dps | WNS >= 0 at 1.0 GHz | +0.2 ps (SS), +172 ps (FF); flat +3.8 ps (SS) | top-route-9, flat-timing |
| hold, horcajo_dps, func | >= 0 at every corner | +29.2 ps (SS), +19.8 ps (TT), +10.8 ps (FF); flat +5.7 ps (SS) and +5.6 ps (FF) | top-route-9, flat-timing |
| hold, horcajo_dps, shift | >= 0 | +29.2 ps (SS), +10.8 ps (FF); flat +5.7 ps (SS) and +5.6 ps (FF) | top-route-9, flat-timing |
| core_clk insertion across levels | under 595 ps | 684.3 ps (open, a lockup latch); top-route-13: 579.8 ps (met); partitions' registers 572.5 to 622.9 ps, SRAMs 597.9 ps; fourth tree: 625.0 ps after its ECO rounds (top-route-11, sign-off FAIL), 584.5 ps at detailed routing | flat-clocks on top-route-9, top-route-13 and top-route-11; top-route-10 |
| core_clk skew across levels | under 100 ps | 221.5 ps (open; 224.3 ps in top-route-7, 320.8 ps in top-route-6); top-route-13: 140.1 ps (open, scan_lockup_0 against u_coef's access registers); fourth tree: 144.9 ps after its ECO rounds (top-route-11, sign-off FAIL), 134.9 ps at detailed routing | flat-clocks on top-route-9, top-route-13 and top-route-11; top-route-10 |
| rx_clk insertion and skew | under 350 ps, under 80 ps | 145.6 to 147.6 ps, 24.9 to 25.1 ps in every lane | flat-clocks on top-route-9 |
| Gray buses | delay under 800 ps, skew under 150 ps | 127.4 ps and 40.5 ps at worst (SS); 66.1 and 20.4 ps (FF) | doc/gray_buses.rst, top-route-9 |
| static IR drop | 3% per rail, 1.0% in the lane | lane 0.41% VSS and VDD (lane-signoff-2; 0.38% and 0.33% in lane-route-4); top 1.92% from its 27 bumps (limit 2%; 1.62% VSS in top-route-7); 2.25% for both levels (VDD); with the lanes at their own bench's 12.36 mW the top reads 2.10% (top-route-11, old grid), and the grid of this commit 1.71% by our own drop script on a placed database (an estimate) | lane-route-4, top-route-9, top-route-11 |
| router violations, DRC, LVS | none | lane 0, 0, pass; top 0, 0 in the 265 of 1,323 windows that the deck ran, pass | lane-route-4, top-route-9 |
| cells per partition | about 21,000 | 25,225 at synthesis, NUM_MULTIPLIERS = 3 | lane-route-4 |
| cells of the top | about 10,000 | 8,217 own cells, buffers and ties aside | top-route-6 |
| partition utilization | 58% | 59% placed, 63% routed with 928 hold buffers (lane-route-3: 70% with 5,637) | lane-route-4 |
| outline | about 3:1 | 625.1 x 208.7 um, 3.00:1, 130,465 um2 (goal 131,000) | top-route-7 |
| gaps next to partitions | under 12 um | 10 um (floorplan check passed) | top-place-1 |
| SLVT share | under 28% | 2.90% of 229,108 cells over both levels, 1.44% of the top's own | slvt-share on top-route-9 |
| solve throughput | one pixel per 8-cycle slot | solve_cycles 2047 | top-route-9 bench |
| lane skew | 12 words, +/-300 ppm, nothing lost | lane_skew_words 12, lane_words_lost 0; 4 frames of 2,048 subframes, 16,777,216 words, none lost | top-route-9 bench, skew-long-1 |
| coefficients after the bin decision | within 6 core cycles | 3 cycles, asserted in every run | top-route-9 bench |
| gate simulation | every run, four starts | 24 of 24 at each level | lane-route-4, top-route-9 |
| mutants, horcajo_dps | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | top-route-9 |
| mutants, dps_lane | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20, by the lane testbench alone | mutants-3 |
| coverage | 90% of lines and branches | 96.3% and 95.1% at the top; 97.4% and 96.7% at the lane, by the lane testbench alone | top-route-9, mutants-3 |
| power | reported | lane 12.36 mW on the lane testbench's random run (7.57 mW on the top's workload at lane 0 in lane-route-4), top 112.3 mW on the workload at TT | lane-signoff-2, top-route-9 |
| scan chains shift | every chain | lane 4 of 4, top 8 of 8 (44,809 flops), routed netlists | scan-shift-lane on lane-route-4, scan-shift-top on top-route-9 |
| no unknown control output after reset | every control output | lane 6 of 6, top 7 of 7, routed netlists | four-state-lane on lane-route-4, four-state-top on top-route-9 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 22 files, each loaded at SS and FF (views-load passed) | views/MANIFEST.rst, top-route-9 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table
(doc/design_review.rst), integration notes (doc/integration.rst), the Murphi
models of the lane ordering rules, the Python reference model, the full RTL of
both levels, the top-level testbench (twelve runs), the lane testbench (twelve
runs, the lane's own bench) and the long skew bench, constraints for both
modes, the flow from synthesis to GDS at both levels with the top's own clock
trunk and the band tree's route guides, shift-mode hold repair and a scripted ECO on the routed top (5_3_eco,
5_4_eco_route, 5_5_eco_final) and a last round against flat timing at the
partition pins (5_6_flat_eco) and shift-mode hold on extracted wires
(5_7_eco_shift), the bump feed points (make bump-sources), the
hand-off views with their manifest, the Gray bus report (doc/gray_buses.rst),
and the own checks: scan shift and four-state simulation, Gray bus report,
flat timing, flat clocks and SLVT share, each seen to fail on a bad input and
each run on the routed levels.

Open (signoff/pending lists the sign-off items with their figures):

- the core clock across the levels (684 ps, 222 ps in top-route-9): the
  fourth attempt (top-route-10, top-route-11) made both edges arrive
  together and gave the top's sinks region taps, and reached 584.5 ps and
  134.9 ps at detailed routing and 625.0 ps and 144.9 ps after its ECO
  rounds. Above the banks the west half's pins come 138 ps after the
  centre (the budget allows 110 ps) within 0.7 ps of each other, the east
  half's 22 to 91 ps later; with the pins equal, the partitions' own
  registers alone would give about 90 ps of skew (89.6 ps estimated from
  top-route-11's west half), so the top's sinks and pins have about 10 ps
  left
- the top on this flow: with the band tree's guides set by the flow,
  core_clk insertion meets its limit (579.8 ps) and its skew is 140.1 ps
  (top-route-13, a build on make-signoff-4's lane and placement); the
  worst pair is a lockup latch of the top against an early register of the
  table, and the partitions' registers alone span 426.2 to 555.8 ps. No
  make signoff has run on this commit, so release 1.1 is not named yet
- the top's IR drop with the lanes at their own bench's power: 1.94% with
  the new grid (make-signoff-4 and top-route-13, limit 2%), 2.10% with the
  old one (top-route-11)
- the lane's mutant shortfall of one, with the survivors' reasons; under the
  release bars, which count the lane testbench alone, it is the lane's only
  miss (lane-signoff-2)

## Building and testing

The test command is `make ci` (what .ci/run calls). It runs the reference
model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the lane flow through placement with `signoff run --early` and the floorplan
check (and that check once on a bad input), the lane abstract from the placed
lane (an estimate, because CI stops at placement), and top synthesis with
`signoff run --early` on its netlist.

| target | does |
|---|---|
| `make lane-place`, `make top-place` | synthesis and the own stages through detailed placement, into build/ |
| `make lane-check`, `make top-check` | floorplan and scan check of a placed level |
| `make lane-cts`, `make top-cts` | the clock trees (the top's own trunk) with setup and hold repair at SS and FF |
| `make lane-final`, `make top-final` | global and detailed routing, at the top the ECO on the routed database and the repair round on flat timing at the partition pins, extraction and GDS |
| `make lane-abstract`, `make views` | the lane's LEF and Liberty for each corner; every hand-off view of both levels |
| `make lane-abstract-bad` | the lane view's merge on damaged tables and models, each of which must fail |
| `make bump-sources` | the bumps' feed points for the top's sign-off, from the routed top |
| `make scan-shift-lane`, `make scan-shift-top`, `make four-state-lane`, `make four-state-top` | own simulations on the routed netlists (the top's scan shift takes about 30 minutes) |
| `make gray-report`, `make flat-timing`, `make flat-clocks`, `make slvt-share` | own checks on the sign-off runs' netlists and parasitics |
| `make gray-doc RUN=...`, `make views-manifest RUN=...`, `make views-load` | doc/gray_buses.rst and views/MANIFEST.rst from a run, and each view loaded at SS and FF |
| `make skew-short`, `make skew-long` | the skew bench, short and over 2,048 subframes |
| `make *-bad` | each own check once on a bad input, which must fail |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make model-tests`, `make cases` | the reference model's tests; the workload case files |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout,
Python 3 with pytest, and rumur for `make model`. Stages are redone only when
the content of their inputs changes. Make build/ a link to a folder outside
the repository before the first run.

Notes on the limits: the locked cell counts (42,000 for dps_lane, 20,000 for
the top) are twice the specification's estimates of 21,000 and 10,000; the
measured counts above are held against the specification's figures.
