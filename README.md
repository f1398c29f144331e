# horcajo-dps

horcajo-dps is one slice of a SPAD depth camera processor in ASAP7. Eight
serial lanes at 100 MHz (each on its own recovered clock) bring photon counts
of a 64 x 32 pixel tile, eight gates per pixel. The slice adds them into
accumulator banks over up to 2,048 subframes, and at frame end every pixel is
solved for depth, amplitude and ambient and sent in raster order on
AXI4-Stream, all at a 1.0 GHz core clock. Two levels are hardened: dps_lane
(the lane partition, placed eight times) and horcajo_dps (the top, with eight
256x128 banks and a 64x256 coefficient table).

![horcajo_dps routed, M5 to M7, run top-route-16](runs/horcajo_dps_route_16.png)

The design is not signed off. The RTL carries three mends made after
release 1.1 (runs/bench-cases-1.rst), and both levels have been laid out
to GDS with no router violation and signed off with them, in both modes
and at three corners: dps_lane in lane-route-5 (SIGNOFF OPEN on its mutant
bar alone) and horcajo_dps in top-route-16 (SIGNOFF OPEN on levels alone,
which is open on the lane's mutant row),
with setup +13.9 ps and hold +6.0 ps at worst at the top. Flat timing
across both levels passes in both modes at SS and FF. The largest miss is
the core clock's skew across the levels: flat, it is 116.6 ps against
100 ps (140.1 ps at release 1.1, 224.3 ps at release 1.0); its insertion,
550.4 ps, is inside the 595 ps limit. Each open item is listed with its figure in
signoff/pending.

Release 1.1 (doc/release-1.1.rst) is the flow as a clean checkout of
2a661fd built it with `make signoff` (runs/make-signoff-5.rst), on the RTL
before the mends: dps_lane open on its mutant bar alone, horcajo_dps on
levels alone. Under the release bars, which count each design's own bench
alone, the lane misses its mutant bar (25 of 30 by the lane testbench) and
the top its levels row, which follows from it, and its record row, which
compared with top-route-9's figures before that run's were recorded
(runs/release-bars-2.rst).

The flow builds the top's clock tree of top-route-9 (a buffered trunk to
the band centre, a binary tree to the partition pins and taps for the
top's own sinks, balanced at global route), sets the route guides of the
band tree's seven nets on the buffers' M6 row before every global route
(flow/tcl/trunk_guides.tcl; without them the router moved the tree's runs
off the band, runs/top-route-13.rst), uses the lane's timing view over
input transition with its derates (runs/lane-view-1.rst) with the hold
cells kept out of the top's wire repairs, and a power grid with M7 straps
every 5.4 um and its own grid over the table, for the lanes' power on the
lane testbench. Two of its ECO stages repair the top against flat timing at
the partition pins (5_6_flat_eco) and, on extracted wires, shift-mode
setup and hold and then functional slack, routed with an M2 keep-out along
the SRAMs' sides (5_7_eco_shift, runs/top-route-15.rst). Two stages follow
(runs/top-route-16.rst): 5_8_eco_clock moves every falling-edge sink of a
balanced tap, the top's lockup latches, to a tap of its own, whose leaves'
delay chains are set on extracted wires to the tap's rising-edge sinks,
and 5_9_trunk_route repairs slack on extracted wires once more and routes
again every net of the trunk or the band tree that a route moved off the
clock layers.

What the skew needs (runs/skew-split-1.rst, on the layout of release 1.1):
the partitions' rising-edge registers alone gave 78.4 ps, but every buffer
passes the falling edge a little later, so the lanes' lockup latches, which
open on it, brought the partitions to 104.6 ps. In top-route-16 the top's
lockup latches, on taps of their own, open at 502.1 to 522.0 ps, inside
the lanes' span; the worst pair is a register of the top's local tree
(550.4 ps late) against a lane register (414.2 ps early).

The fourth form of the tree (an inverter trunk and tree on lines above the
banks, region taps and inverter-pair chains, commit cf0e616 and
doc/plan.rst) is not in the flow: its trials (runs/top-route-10.rst,
runs/top-route-11.rst) brought core_clk to 584.5 ps and 134.9 ps at
detailed routing, and its best layout through the ECO rounds and sign-off
(top-route-11) to 625.0 ps and 144.9 ps, with setup, hold, slew and IR
misses that this flow does not have. Its tree wires moved in every full
route, which the route guides of this flow now prevent.

Release 1.0 is commit e886a72 (doc/release-1.0.rst). A clean checkout of it
rebuilt every figure of lane-route-4 and top-route-7 with `make signoff`
(runs/make-signoff-2.rst).

RTL freeze: the RTL is frozen at commit 50f905d, with the top's scan chain
connections of 3ae62c7 (the partitions' chain ports connected in the RTL, for
the equivalence and RTL checks). From here on an RTL change needs a reason
from a report, a review or a failing test, written in its commit. Three
changes followed, each with a failing case (runs/bench-cases-1.rst): the
deskew FIFO's expected position (0ea0015), its frame starts in resync
(2862ae8) and the clocked assertion of the rx and AHB reset synchronizers
(f6bcfff).

## Targets and results

Figures are at SS with the 5% derate unless a corner is named, from sign-off
runs on extracted parasitics. Lane figures are from lane-route-5, the lane
with the mended RTL. Top figures are from top-route-16, the top with the
mended RTL and the fall taps, and the own checks on its sign-off netlists;
rows that name top-route-15 keep that run's figures. Paths through the SRAMs rest on their
typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, dps_lane | WNS >= 0 at 1.0 GHz | +32.8 ps (SS), +158.8 ps (FF) | lane-route-5 |
| hold, dps_lane, func | >= 0 at every corner | +28.3 ps (SS), +14.1 ps (TT), +4.2 ps (FF) | lane-route-5 |
| hold, dps_lane, shift | >= 0 | +21.6 ps (SS), +4.2 ps (FF) | lane-route-5 |
| core_clk setup, horcajo_dps | WNS >= 0 at 1.0 GHz | +13.9 ps (SS, func), +106.7 ps (SS, shift), +163.3 ps (FF); flat +14.8 ps (SS) | top-route-16, flat-timing |
| hold, horcajo_dps, func | >= 0 at every corner | +23.7 ps (SS), +14.0 ps (TT), +6.0 ps (FF); flat +23.7 ps (SS) and +4.2 ps (FF) | top-route-16, flat-timing |
| hold, horcajo_dps, shift | >= 0 | +23.7 ps (SS), +14.0 ps (TT), +6.0 ps (FF); flat +23.7 ps (SS) and +4.2 ps (FF) | top-route-16, flat-timing |
| core_clk insertion across levels | under 595 ps | 550.4 ps, the top's register u_frame_seq/solve_pending; the top's lockup latches 502.1 to 522.0 ps, the partitions' registers end at 531.3 ps; 579.8 ps at release 1.1, 685.3 ps at release 1.0 | flat-clocks on top-route-16 |
| core_clk skew across levels | under 100 ps | 116.6 ps (open: the top's register u_frame_seq/solve_pending against a lane register); 140.1 ps at release 1.1, 224.3 ps at release 1.0; at release 1.1 the partitions alone gave 104.6 ps, 78.4 ps without their lockup latches | flat-clocks on top-route-16, skew-split-1 |
| rx_clk insertion and skew | under 350 ps, under 80 ps | 146.6 to 149.2 ps, 23.3 to 23.5 ps in every lane | flat-clocks on top-route-16 |
| Gray buses | delay under 800 ps, skew under 150 ps | 137.3 ps and 51.4 ps at worst (SS); 69.7 and 25.3 ps (FF) | doc/gray_buses.rst, top-route-15 |
| static IR drop | 3% per rail, 1.0% in the lane | lane 0.45% VSS, 0.49% VDD; top 1.60% VDD and 1.57% VSS from its 27 bumps (limit 2%), with the lanes at their own bench's 12.36 mW; 2.09% for both levels (VDD, the sum) | lane-route-5, top-route-15 |
| router violations, DRC, LVS | none | lane 0, 0 in the 36 of 77 windows that the deck ran, pass; top 0, 0 in 265 of 1,323 windows, pass | lane-route-5, top-route-16 |
| cells per partition | about 21,000 | 25,028 at synthesis, NUM_MULTIPLIERS = 3 | lane-route-5 |
| cells of the top | about 10,000 | 8,217 own cells, buffers and ties aside | top-route-15 |
| partition utilization | 58% | 58.0% at floorplan, 59% placed, 63.2% routed with 854 hold buffers (lane-route-3: 70% with 5,637) | lane-route-5 |
| outline | about 3:1 | 625.1 x 208.4 um, 3.00:1, 130,297 um2 (goal 131,000) | top-route-15 |
| gaps next to partitions | under 12 um | 10 um (floorplan check passed) | top-place-1 |
| SLVT share | under 28% | 2.90% of 227,856 cells over both levels, 1.52% of the top's own | slvt-share on top-route-16 |
| solve throughput | one pixel per 8-cycle slot | solve_cycles 2047 | top-route-15 bench |
| lane skew | 12 words, +/-300 ppm, nothing lost | lane_skew_words 12, lane_words_lost 0; 4 frames of 2,048 subframes, 16,777,216 words, none lost | top-route-15 bench, skew-long-1 |
| coefficients after the bin decision | within 6 core cycles | 3 cycles, asserted in every run | top-route-15 bench |
| gate simulation | every run, four starts | 24 of 24 at each level | lane-route-5, top-route-16 |
| mutants, horcajo_dps | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | top-route-16 |
| mutants, dps_lane | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20, by the lane testbench alone | mutants-3, lane-route-5 |
| coverage | 90% of lines and branches | 97.0% and 95.8% at the top; 97.3% and 96.6% at the lane, by the lane testbench alone | counter-flood-1, lane-route-5 |
| power | reported | lane 12.36 mW on the lane testbench's random run (7.57 mW on the top's workload at lane 0 in lane-route-4); top 150.6 mW on the workload at TT, of which 144.4 mW are the eight lanes at 12.36 mW and the SRAMs, and 6.25 mW the top's own cells | lane-route-5, top-route-15 |
| scan chains shift | every chain | lane 4 of 4 (5,329 flops), top 8 of 8 (44,810 flops), routed netlists | scan-shift-lane on lane-route-5, scan-shift-top on top-route-16 |
| no unknown control output after reset | every control output | lane 6 of 6, top 7 of 7, routed netlists | four-state-lane on lane-route-5, four-state-top on top-route-16 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 22 files, each loaded at SS and FF (views-load passed) | views/MANIFEST.rst, lane-route-5 and top-route-16 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table
(doc/design_review.rst), integration notes (doc/integration.rst), the Murphi
models of the lane ordering rules, the Python reference model, the full RTL of
both levels, the top-level testbench (twelve runs), the lane testbench (twelve
runs, the lane's own bench), the long skew bench and the reset edge bench,
constraints for both
modes, the flow from synthesis to GDS at both levels with the top's own clock
trunk and the band tree's route guides, shift-mode hold repair and a scripted ECO on the routed top (5_3_eco,
5_4_eco_route, 5_5_eco_final) and a last round against flat timing at the
partition pins (5_6_flat_eco) and shift-mode setup and hold and functional
slack on extracted wires (5_7_eco_shift), the falling-edge sinks on taps of
their own (5_8_eco_clock) and the trunk's nets kept on the clock layers
(5_9_trunk_route), the bump feed points (make bump-sources), the
hand-off views with their manifest, the Gray bus report (doc/gray_buses.rst),
and the own checks: scan shift and four-state simulation, Gray bus report,
flat timing, flat clocks and SLVT share, each seen to fail on a bad input and
each run on the routed levels.

Open (signoff/pending lists the sign-off items with their figures):

- the core clock's skew across the levels: 116.6 ps against 100
  (top-route-16; 140.1 ps at release 1.1), with the insertion, 550.4 ps,
  inside its 595. The top's lockup latches, which open on the falling
  edge, stand on taps of their own inside the lanes' span (5_8_eco_clock);
  the worst pair is a register of the top's local tree, 550.4 ps late,
  against a lane register, 414.2 ps early. At release 1.1 the partitions'
  rising-edge registers alone gave 78.4 ps and their lockup latches
  brought them to 104.6 ps (runs/skew-split-1.rst); the partition's tree
  and the top's local tree are the stages to shorten (doc/plan.rst)
- the lane's mutant shortfall of one, with the survivors' reasons; under the
  release bars, which count the lane testbench alone, it is the lane's only
  miss, and the top's levels row follows from it (runs/release-bars-2.rst)
- gate simulation of the routed top's netlist with the errors run's counter
  floods: not run; on the synthesized netlist the twelve runs pass from four
  starts (counter-flood-1), and top-route-16's 24 of 24 predate the floods

## Building and testing

The test command is `make ci` (what .ci/run calls). It runs the reference
model's tests, the short skew bench and the reset edge bench (each also once
on its planted fault), the top-level testbench's errors run once on event
counters that saturate at 0x8000 (`make counter-bad`, which must fail on
CRC_ERRORS), `signoff run --only lock,design,bench,mutants,coverage`
at both levels,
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
| `make reset-edge` | the lane's rx reset falling inside the setup window of an rx_clk edge (Icarus) |
| `make *-bad` | each own check once on a bad input, which must fail |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make model-tests`, `make cases` | the reference model's tests; the workload case files |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout,
Python 3 with pytest, Icarus Verilog for `make reset-edge`, and rumur for
`make model`. Stages are redone only when the content of their inputs changes.
Make build/ a link to a folder outside the repository before the first run.

Notes on the limits: the locked cell counts (42,000 for dps_lane, 20,000 for
the top) are twice the specification's estimates of 21,000 and 10,000; the
measured counts above are held against the specification's figures.
