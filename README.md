# horcajo-dps

horcajo-dps is one slice of a SPAD depth camera processor in ASAP7. Eight
serial lanes at 100 MHz (each on its own recovered clock) bring photon counts
of a 64 x 32 pixel tile, eight gates per pixel. The slice adds them into
accumulator banks over up to 2,048 subframes, and at frame end every pixel is
solved for depth, amplitude and ambient and sent in raster order on
AXI4-Stream, all at a 1.0 GHz core clock. Two levels are hardened: dps_lane
(the lane partition, placed eight times) and horcajo_dps (the top, with eight
256x128 banks and a 64x256 coefficient table).

![dps_lane routed, M3 and M4, run lane-route-1](runs/dps_lane_route.png)

The design is not signed off. dps_lane is routed to GDS with no router or DRC
violation and has had a full sign-off run: 22 checks pass and four stay open
(signoff/pending). horcajo_dps has its clock trunk and routes globally with no
overflow, but the tree builder leaves the AHB registers on a clone of their
tap with no tree (top-route-2), so the top is not routed yet.

## Targets and results

Figures are at SS with the 5% derate unless a corner is named. Lane figures
are from the lane's full sign-off run (lane-signoff-1) on the routed layout of
lane-route-1, at commit e9727cb. Top figures rest on placement parasitics, on
the lane's timing views and on the typical-only SRAM views, so all of them are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, dps_lane | WNS >= 0 at 1.0 GHz | +65.7 ps (SS), +177 ps (FF), extracted | lane-signoff-1 |
| hold, dps_lane, func | >= 0 at every corner | +3.9 ps (SS), +2.0 ps (FF) | lane-signoff-1 |
| hold, dps_lane, shift | >= 0 | -369 ps on 49 input paths (open) | lane-signoff-1 |
| core_clk setup, horcajo_dps | WNS >= 0 at 1.0 GHz | 0.00 ps after the tree (placement RC, estimate; the AHB tree is missing) | top-route-2 |
| core_clk insertion across levels | under 595 ps | partition registers 537 ps, top registers 543 ps (placement RC, estimate) | top-route-2 |
| core_clk skew across levels | under 100 ps | not measured flat yet | \- |
| rx_clk insertion and skew | under 350 ps, under 80 ps | 136 ps mean arrival in the lane | lane-signoff-1 |
| Gray buses | delay under 800 ps, skew under 150 ps | 128.5 ps and 43.2 ps (SS), 66.2 ps and 21.4 ps (FF) | gray-report-lane on lane-signoff-1 |
| static IR drop | 3% per rail, 1.0% in the lane | 0.35% (2.4 mV) in the lane | lane-signoff-1 |
| router violations, DRC, LVS | none | 0, 0, pass (lane) | lane-signoff-1 |
| cells per partition | about 21,000 | 25,219 at synthesis, NUM_MULTIPLIERS = 3 | lane-signoff-1 |
| cells of the top | about 10,000 | 9,347 own standard cells at synthesis | top-place-1 |
| partition utilization | 58% | 58.1% placed, 65.2% routed with 2,724 hold buffers | lane-place-1, lane-route-1 |
| outline | about 3:1 | 625.1 x 208.4 um, 3.00:1 | top-place-1 |
| gaps next to partitions | under 12 um | 10 um (floorplan check passed) | top-place-1 |
| SLVT share | under 28% | 0.3% of the lane's cells (placement), trunk and local tree SLVT | sta checks on placement |
| solve throughput | one pixel per 8-cycle slot | solve_cycles 2047 | lane-signoff-1 bench |
| lane skew | 12 words, +/-300 ppm, nothing lost | lane_skew_words 12, lane_words_lost 0 | lane-signoff-1 bench |
| coefficients after the bin decision | within 6 core cycles | 3 cycles, asserted in every run | lane-signoff-1 bench |
| mutants, horcajo_dps | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | signoff mutants at commit e9727cb |
| mutants, dps_lane | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | lane-signoff-1 |
| coverage, dps_lane | 90% of lines and branches | 96.1% lines, 96.3% branches | lane-signoff-1 |
| coverage, horcajo_dps | 90% of lines and branches | 96.3% lines, 95.4% branches | signoff coverage, commit 93b6c10 |
| scan chains shift | every chain | lane 4 of 4 (routed), top 8 of 8 (placed) | scan-shift-lane, scan-shift-top |
| no unknown control output after reset | every control output | lane 6 of 6, top 7 of 7 (placed netlists) | four-state-lane, four-state-top |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table
(doc/design_review.rst), integration notes (doc/integration.rst), the Murphi
models of the lane ordering rules, the Python reference model, the full RTL of
both levels, the top-level testbench (twelve runs) with a lane-level bench,
constraints for both modes, the flow from synthesis to GDS at both levels
with the top's own clock trunk, hand-off views (make views), and the own
checks: scan shift and four-state simulation, Gray bus report, flat timing,
flat clocks and SLVT share, each seen to fail on a bad input.

Open (signoff/pending lists the sign-off items):

- the AHB clock tree at the top, which the tree builder leaves unbuilt
- the top's routing, GDS and full sign-off run, and with them flat timing, flat
  clock skew, the bump feed points and the top's hand-off views
- gate simulation, where the RTL assertions fire before the reset has acted
  from an all-ones start
- lane hold in shift mode on its inputs, and buffers on the lane's input
  ports, both for the next layout pass
- the lane's mutant shortfall of one, with the survivors' reasons
- `make signoff` as one target from a clean checkout, and RTL freeze, which
  waits for the assertion fix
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
