top-route-7: lockups on the top's tree, far taps, and a final ECO round
========================================================================

``make top-final`` at commit 700fea6 on the lane of lane-route-4, 8 threads,
from the stitch stage on. Then a full sign-off run with the figures recorded
(``signoff run signoff/horcajo_dps.toml --record -j 12``) and the own checks
on that run's netlists and parasitics. Against top-route-6 this build changes
three things.

- The lockup latch after each partition's chain is clocked by the top's
  tree and stands beside the first top flop of its chain. On the partitions'
  branch nets the latches were the earliest core_clk sinks (332 ps flat).
- The 699 AHB registers take the middles of chains 3 to 5, so that every
  chain starts and ends on core_clk registers. The scan_out crossing entry of
  top-route-6 is gone, and crossings passes without it.
- Top sinks more than 100 um east or west of the centre hang on a tap of the
  nearest eighth of the trunk, with a delay chain of their own, in place of
  the 210 um level-two nets of the local tree.

The flow also gained 5_5_eco_final, a last ECO round on the extracted wires
of the ECO's full route, and flat timing now leaves out the hold checks into
the lanes' synchronizer first stages in shift mode, as the lane's own shift
constraints do. A lane without such pins stops the check: with the lane's
netlist renamed from stage1 to stageX, flat-timing failed on "no synchronizer
first stage matches u_lane0/u_elastic/*sync*/stage1*/D". On top-route-6 the
exception took flat shift hold from -264.6 to +19.8 ps at SS.

Trials
------

With the lockup beside the partition's pin and clocked by the top's tree,
the tree stage missed setup by 27.1 ps on u_report_cdc/held_data[75]/SI. The
latch opens on the falling edge, so it had half a cycle for the 300 um wire
from lane 7's pin to the centre. Beside the first top flop, the long wire
ends at the latch, which waits for the falling edge anyway, and the tree
stage then closed at +63.2 ps.

The final ECO round was tried first on top-route-6's routed database. Its
repairs took hold from -2.08 to +7.46 ps with 4 hold buffers and cleared one
of the two slew pins. Detailed routing over the old wires, with only the 12
touched nets unrouted, stood at 212,465 violations a fifth of the way
through its first pass, and was stopped. The round now removes every wire
and routes again from the guides, which incremental global routing keeps
for every net it does not touch.

Flow
----

==================================== ============ ============
step                                 top-route-6  this run
==================================== ============ ============
setup after the tree stage (ps)      \-           +63.2
hold buffers, tree stage (func)      291          52
hold buffers, shift stage            2,190        2,328
ECO cells, functional round          10           4
ECO cells, shift round               186          85
setup, hold before the final round   \-           -45.8, -6.7
final round                          not run      52 hold buffers, 2 slew buffers, 18 cells resized
setup, hold after the final route    \-           +10.7, +5.8
detailed route, last pass            0            0
cell area, utilization               71,320, 55%  71,336, 55%
==================================== ============ ============

Setup and hold in this table are OpenROAD's, with the lane's timing view,
on the extracted wires of each stage. The ECO's full route (5_4) left 32
setup misses at the output registers of the stream (worst
u_merge/m_axis_tdata[3], -45.8 ps) and 51 endpoints under the hold margin,
which the final round repaired on those wires (18 cells resized, 16 of them
to a faster Vt). In that round the bank clock pins carry 15 ps more
hold uncertainty than the SDC gives, because the lane's view read hold at the
banks' write data 12 ps better than flat timing in top-route-6.

Sign-off
--------

The full run gave SIGNOFF FAIL on two stale pending rows alone: the hold
miss and the slew pins that top-route-6 left are gone, and sign-off asked for
their rows to be removed. With the rows removed, a run of ``--only
slack,electrical,clocks,levels`` passed slack and electrical and left clocks
(port skew) and levels (the lane's mutant row) open. drc passed (0 markers
outside the rules that stock blocks break too, on 265 of 1,323 windows), and
so did lvs, routing, crossings (without the scan_out entry), equiv, rtl,
gatesim (24 of 24), mutants (27 of 30, control 19 of 20), power and IR.

=============== ============ ============ ============
figure          SS           TT           FF
=============== ============ ============ ============
setup (ps)      +10.1        +142.6       +182.0
hold (ps)       +5.8         +3.8         +5.9
port skew (ps)  59.6 (open)  52.5 (open)  48.7
clock slew      \-           51.0 ps      \-
=============== ============ ============ ============

Power is 112.3 mW on the workload at TT, and the static drop from the bumps
is 1.92% on VDD (at u_coef/u_sram) and 1.62% on VSS, against 2%. Hold is
worst in both modes on the lanes' result words into u_merge/data_in. The
port skew row is open: u_merge/m_axis_tdata[4] and [25] sit behind
clock_slew_1, the buffer that the ECO's clock slew round put in front of 8
registers of clknet_leaf_8, and arrive 59.6 ps after the mean of 537.8 ps.

Own checks
----------

=========================== ============================================= =======
check                       result                                         verdict
=========================== ============================================= =======
flat-clocks                 core_clk insertion 685.3 ps, skew 224.3 ps;    FAIL
                            rx_clk 145.6 to 147.6 ps, skew 24.9 to 25.1
flat-timing                 func SS setup -30.0, hold -18.3 SS and -6.7    FAIL
                            FF; shift hold -18.3 SS and -10.5 FF
slvt-share                  2.90% of 229,077 cells, 1.44% of the top's     PASS
                            own
gray-report                 32 buses, worst 127.4 ps and 40.5 ps at SS     PASS
scan-shift-top              8 of 8 chains, 44,809 flops, 5,601 or 5,602    PASS
                            a chain
four-state-top              7 of 7 control outputs known after reset       PASS
views-load                  every view of both levels at SS and FF         PASS
=========================== ============================================= =======

flat-clocks, core_clk sinks at SS (late latency):

=========================== ======== ========== ============ ==============
sinks                       early    median     late         top-route-6
=========================== ======== ========== ============ ==============
top registers               474.3    571        685.3        331.8 to 672.2
SRAM clock pins             480.9    557        596.9        461.7 to 576.6
u_lane0 to u_lane2          441.5    523-528    569.6-575.2  445.8 to 585.2
u_lane3                     479.0    567        620.5        452.3 to 582.7
u_lane4, u_lane5            462.9    548-549    598.0-599.3  452.9 to 586.4
u_lane6, u_lane7            447.3    530-532    577.7-579.9  445.8 to 575.8
=========================== ======== ========== ============ ==============

The early top sinks are gone, and the skew fell from 320.8 to 224.3 ps, but
the insertion rose. Three causes remain, read from the paths.

- The latest sinks are lockup latches (scan_lockup_4 and scan_lockup_1 at
  685 ps), measured on their falling edge, which every buffer of the trunk
  and the tree passes more slowly than the rising one. The latest top
  register is u_merge/m_axis_tdata[4] at 638 ps.
- Lanes 3 to 5 are late. clock_far_tap_1 and clock_far_tap_2 stand 53 um
  west and 48 um east of their eighth buffers (at 175 and 435 um, against
  228 and 387 um), so the eighth nets stretch out to them. Every route of
  this build, the first one included, took the stretch of
  clock_eighth_1_out on M3 (86.6 um of M3 and 11.8 um of M2, where its twins
  ran on M6 alone), and lane 3's pin is reached 32 ps after lane 2's
  (clock_pin_u_lane3 58.9 ps against 27.1 ps). Lanes 4 and 5 are reached
  17 ps after lane 2 (the clock_eighth_2 stage takes 70.0 ps against 43.8 ps
  for clock_eighth_1); whether the far tap's stretch causes that was not
  traced.
- The top's registers sit 40 ps after the lanes' (median 571 ps against 523
  to 549 ps). The taps were balanced to 600.3 ps, the partitions' registers
  as the top read them on global-route wires, which extraction put lower.

The flat timing misses cross the partition pins (u_lane7/seq_sol_reg at
-30.0 ps setup, u_lane4/u_results/res_data[11] to u_merge/data_in[203] at
-18.3 ps hold, clocked at 476 ps early and 605 ps late). The top's sign-off,
which times each lane by its timing view, passes setup and hold on the same
database. Why the view reads these paths better was not traced.

This is the third layout (after top-route-4 and top-route-6) to miss the core
clock's insertion and skew across the levels, so the target stays in
signoff/pending with top-route-7's figures.

Not done
--------

- Keeping each far tap and its delay chain beside its eighth buffer (the
  taps were not fixed in place after the tree was built, and where they were
  moved was not traced).
- Balancing the taps on extracted wires after the last route.
- A clock slew fix that adds no delay to port registers (the port skew row).
