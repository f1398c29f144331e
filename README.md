# horcajo-dps

horcajo-dps is one slice of a SPAD depth camera processor in ASAP7. Eight
serial lanes at 100 MHz (each on its own recovered clock) bring photon counts
of a 64 x 32 pixel tile, eight gates per pixel. The slice adds them into
accumulator banks over up to 2,048 subframes, and at frame end every pixel is
solved for depth, amplitude and ambient and sent in raster order on
AXI4-Stream, all at a 1.0 GHz core clock. Two levels are hardened: dps_lane
(the lane partition, placed eight times) and horcajo_dps (the top, with eight
256x128 banks and a 64x256 coefficient table).

![horcajo_dps routed, M5 to M7, run top-signoff-1](runs/horcajo_dps_route.png)

The design is not signed off. Both levels are routed to GDS with no router
violation and have had a full sign-off run in both modes and at three corners
(runs/lane-route-3.rst, runs/top-signoff-1.rst). dps_lane is open on its
mutant bar alone (signoff/pending); horcajo_dps fails on structure, crossings,
electrical, slack, equiv, rtl, clocks, constrained and levels, each listed with
its figure in signoff/pending (structure passes with the entries added after
the run). The largest miss is the top's clock: on routed wires core_clk
reaches the registers at up to 803 ps with 377 ps of skew across the levels,
against 595 ps and 100 ps.

RTL freeze: the RTL is frozen at commit 50f905d. Both layouts above are built
from it. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit.

## Targets and results

Figures are at SS with the 5% derate unless a corner is named, from sign-off
runs on extracted parasitics. Lane figures are from lane-route-3 (commit
7c95fdb). Top figures are from top-signoff-1 (commit 1ee0aa6, RTL of 50f905d)
on the lane of lane-route-2, which differs from lane-route-3 only in the
shift-mode hold buffers ahead of the synchronizers; paths through the SRAMs rest on their typical-only views and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, dps_lane | WNS >= 0 at 1.0 GHz | +4.6 ps (SS), +142 ps (FF) | lane-route-3 |
| hold, dps_lane, func | >= 0 at every corner | +24.6 ps (SS), +6.3 ps (FF) | lane-route-3 |
| hold, dps_lane, shift | >= 0 | +2.2 ps (SS), +0.7 ps (FF) | lane-route-3 |
| core_clk setup, horcajo_dps | WNS >= 0 at 1.0 GHz | -24.5 ps (SS, 2 endpoints, open), +55.8 ps (FF), flat | top-signoff-1, flat-timing |
| hold, horcajo_dps, func | >= 0 at every corner | +23.7 ps (SS), +2.3 ps (FF), flat across both levels | flat-timing on top-signoff-1 |
| hold, horcajo_dps, shift | >= 0 | -279 ps (SS) on 348 endpoints, the AHB tree early (open) | top-signoff-1 |
| core_clk insertion across levels | under 595 ps | 803 ps (open) | flat-clocks on top-signoff-1 |
| core_clk skew across levels | under 100 ps | 377 ps (open) | flat-clocks on top-signoff-1 |
| rx_clk insertion and skew | under 350 ps, under 80 ps | 166 to 168 ps, 24.6 to 24.8 ps in every lane | flat-clocks on top-signoff-1 |
| Gray buses | delay under 800 ps, skew under 150 ps | read pointer 127.3 ps and 39.1 ps, write pointer 124.2 ps and 37.1 ps (SS); on the lane under top-signoff-1 the read pointer was 760 ps and 259 ps | gray-report-lane on lane-route-3, gray-report on top-signoff-1 |
| static IR drop | 3% per rail, 1.0% in the lane | lane 0.36%; top 1.90% VDD (13.3 mV) and 1.44% VSS from its 27 bumps (limit 2%), worst at the coefficient table; 2.26% for both levels | lane-route-3, top-signoff-1 |
| router violations, DRC, LVS | none | lane 0, 0, pass; top 0, pass on the 265 of 1,323 windows that the deck ran, pass | lane-route-3, top-signoff-1 |
| cells per partition | about 21,000 | 25,225 at synthesis, NUM_MULTIPLIERS = 3 | lane-route-2 |
| cells of the top | about 10,000 | 9,347 own standard cells at synthesis | top-place-1 |
| partition utilization | 58% | 59% placed, 70% after the tree with about 2,780 func and 2,930 shift hold buffers | lane-route-2, lane-route-3 |
| outline | about 3:1 | 625.1 x 208.4 um, 3.00:1 | top-place-1 |
| gaps next to partitions | under 12 um | 10 um (floorplan check passed) | top-place-1 |
| SLVT share | under 28% | 0.54% of 268,669 cells over both levels | slvt-share on top-signoff-1 |
| solve throughput | one pixel per 8-cycle slot | solve_cycles 2047 | top-signoff-1 bench |
| lane skew | 12 words, +/-300 ppm, nothing lost | lane_skew_words 12, lane_words_lost 0 | top-signoff-1 bench |
| coefficients after the bin decision | within 6 core cycles | 3 cycles, asserted in every run | top-signoff-1 bench |
| gate simulation | every run, four starts | 24 of 24 at each level | lane-route-3, top-signoff-1 |
| mutants, horcajo_dps | 26 of 30, 14 of 20 control | passed | top-signoff-1 |
| mutants, dps_lane | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | lane-route-3 |
| coverage | 90% of lines and branches | passed at both levels | lane-route-3, top-signoff-1 |
| scan chains shift | every chain | lane 4 of 4, top 8 of 8 (44,809 flops), routed netlists | scan-shift-lane, scan-shift-top |
| no unknown control output after reset | every control output | lane 6 of 6, top 7 of 7, routed netlists | four-state-lane, four-state-top |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table
(doc/design_review.rst), integration notes (doc/integration.rst), the Murphi
models of the lane ordering rules, the Python reference model, the full RTL of
both levels (frozen at 50f905d), the top-level testbench (twelve runs) with a
lane-level bench, constraints for both modes, the flow from synthesis to GDS
at both levels with the top's own clock trunk and a shift-mode hold repair,
the bump feed points (make bump-sources), and the own checks: scan shift and
four-state simulation, Gray bus report, flat timing, flat clocks and SLVT
share, each seen to fail on a bad input and each run on the routed levels.

Open (signoff/pending lists the sign-off items with their figures):

- the top's clock: insertion 803 ps and skew 377 ps on routed wires; the trunk
  was balanced on placement estimates and is not held to M6 and M7
- shift-mode hold at the top (-279 ps): the AHB tap needs the same delay as
  the local tap
- the top has not been rebuilt on the lane of lane-route-3, so its flat Gray
  report still shows the read pointer skew of lane-route-2 (259 ps)
- hresetn timed as an asynchronous input although the register file resets on
  the port itself; the coefficient path's slew and its 24.5 ps setup miss;
  the port buffer on scan_clk; the reset synchronizer's port skew; the
  lockup latches' clock slew; 32 rewired partition scan inputs in equiv and rtl
- the lane's mutant shortfall of one, with the survivors' reasons
- `make views` has not been run on the routed top; its abstract stage, run by
  hand on it, wrote the LEF and the SS Liberty in 27 s
- `make signoff` has not been run end to end from a clean checkout
- a skew run over 2,048 subframes (too long for the testbench, not run)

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
| `make lane-final`, `make top-final` | global and detailed routing, extraction and GDS |
| `make lane-abstract`, `make views` | the lane's LEF and Liberty for each corner; every hand-off view of both levels |
| `make bump-sources` | the bumps' feed points for the top's sign-off, from the routed top |
| `make scan-shift-lane`, `make scan-shift-top`, `make four-state-lane`, `make four-state-top` | own simulations on the routed netlists (the top's scan shift takes about 30 minutes) |
| `make gray-report`, `make flat-timing`, `make flat-clocks`, `make slvt-share` | own checks on the sign-off runs' netlists and parasitics |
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
