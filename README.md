# horcajo-dps

horcajo-dps is one slice of a SPAD depth camera processor in ASAP7. Eight
serial lanes at 100 MHz (each on its own recovered clock) bring photon counts
of a 64 x 32 pixel tile, eight gates per pixel. The slice adds them into
accumulator banks over up to 2,048 subframes, and at frame end every pixel is
solved for depth, amplitude and ambient and sent in raster order on
AXI4-Stream, all at a 1.0 GHz core clock. Two levels are hardened: dps_lane
(the lane partition, placed eight times) and horcajo_dps (the top, with eight
256x128 banks and a 64x256 coefficient table).

![horcajo_dps placed, run top-place-1](runs/horcajo_dps_place.png)

The design is not signed off. Both levels are synthesized and placed with scan
flops and clock gates in, and the lane has a first clock tree; no routing or
GDS exists yet.

## Targets and results

Figures at SS with the 5% derate, ideal clocks and no parasitics are
estimates. Top figures also rest on the lane's timing view from its placed
database and on the typical-only SRAM views.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup, dps_lane | WNS >= 0 at 1.0 GHz, SS | +189 ps (placed, ideal clock, estimate) | lane-place-1 |
| core_clk setup, horcajo_dps | WNS >= 0 at 1.0 GHz, SS | +3.6 ps (placed, ideal clock, estimate) | top-place-1 |
| hold at placement | >= 0 | +38 ps both levels (SS, ideal clock) | lane-place-1, top-place-1 |
| cells per partition | about 21,000 | 25,216 at synthesis, NUM_MULTIPLIERS = 3 | lane-place-1 |
| cells of the top | about 10,000 | 9,347 own standard cells at synthesis | top-place-1 |
| partition utilization | 58% | 58.1% | lane-place-1 |
| outline | about 3:1 | 625.1 x 208.4 um, 3.00:1 | top-place-1 |
| gaps next to partitions | under 12 um | 10 um (floorplan check passed) | top-place-1 |
| SLVT share | under 28% | 0% (LVT and RVT only) | lane-place-1, top-place-1 |
| solve throughput | one pixel per 8-cycle slot | solve_cycles 2047 | signoff bench, commit ecd3e80 |
| lane skew | 12 words, +/-300 ppm, nothing lost | lane_skew_words 12, lane_words_lost 0 | signoff bench, commit ecd3e80 |
| coefficients after the bin decision | within 6 core cycles | 3 cycles, asserted in every run | signoff bench, commit ecd3e80 |
| mutants, horcajo_dps | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | mutants-1 |
| mutants, dps_lane | 26 of 30, 14 of 20 control | 24 of 30 (open), 15 of 20 | mutants-1 |
| coverage, horcajo_dps | 90% of lines and branches | 96.3% lines, 95.4% branches | signoff coverage, commit 93b6c10 |
| coverage, dps_lane | 90% of lines and branches | 94.4% lines, 93.8% branches (own bench alone) | signoff coverage, commit 93b6c10 |
| core_clk tree inside dps_lane | insertion 200 ps and skew 25 ps (plan's partition share of 595 and 100) | 257 ps and 63 ps, missed (placement estimate) | lane-cts-1 |
| rx_clk tree | insertion under 350 ps, skew under 80 ps | 177 ps and 38 ps (placement estimate) | lane-cts-1 |
| top clock trunk, flat skew, IR drop, DRC, LVS | see the plan | not run | \- |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table
(doc/design_review.rst), the Murphi models of the lane ordering rules, the
Python reference model, the full RTL of both levels, the top-level testbench
(twelve runs, all passing) with a lane-level bench, constraints for both
modes, and the flow through placement at both levels with its floorplan check.

Open:

- the top's clock trunk, and the lane's core_clk tree, which misses its budgets
- routing, GDS, hand-off views and the full sign-off run
- the lane's mutant shortfall listed in signoff/pending
- gate simulation, where the testbench's check that scan_out stays 0 will not
  hold once chains drive it
- a skew run over 2,048 subframes (too long for the testbench, not run)

## Building and testing

The test command is `make ci` (what .ci/run calls). It runs the reference
model's tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the lane flow through placement with `signoff run --early` and the floorplan
check (and that check once on a bad input), the lane abstract, and top
synthesis with `signoff run --early` on its netlist.

| target | does |
|---|---|
| `make lane-place`, `make top-place` | synthesis and the own stages through detailed placement, into build/ |
| `make lane-check`, `make top-check` | floorplan and scan check of a placed level |
| `make lane-cts` | the lane's clock trees with setup and hold repair |
| `make lane-abstract` | the lane's LEF and one Liberty per corner, from the placed database |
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
