top-route-9: repairs on flat timing across the partition pins
=============================================================

``make top-final`` on the lane of lane-route-4, 8 threads, from 5_3_eco on
(the stages up to 5_route are those of top-route-7, whose inputs did not
change), at commits 56f78f2 and 25c36ca. Then a full sign-off run with the
figures recorded (``signoff run signoff/horcajo_dps.toml --record -j 6``)
and the own checks on that run's netlists and parasitics. Against
top-route-7 this build changes two things.

- The clock slew round of the ECO splits a leaf buffer: a copy of it on the
  same input, beside the far registers, drives them. In top-route-7 a buffer
  in series (clock_slew_1) added its delay to 8 registers of clknet_leaf_8,
  two of them port registers of the stream, which then stood 59.6 ps from the
  ports' mean (limit 50).
- A new stage, 5_6_flat_eco (flow/flat_eco.sh), times the routed top flat:
  the top's netlist and parasitics with every lane's netlist and parasitics
  under its instance, in both modes at SS and FF, one sta session each
  (flow/tcl/flat_paths.tcl, 4 minutes for the four). Every path across a
  partition pin under 10 ps of setup or 5 ps of hold slack is repaired at
  the top's side of the pin (flow/tcl/eco_flat.tcl): delay cells at the
  capturing top register, or at the lane pin for a lane register, until the
  view's hold slack there has risen by the flat shortfall; for setup into a
  lane over a top wire of more than 20 ps, a buffer half-way along the wire,
  so that the pin's edge is sharp. Only the touched nets are routed again,
  and the round is judged flat once more on its extracted wires.

Why the top's own timing does not see these paths: the lane's timing view
gives each input one setup value at zero input transition, each output one
arc, and no derates (runs/top-route-8.rst). On top-route-7's database the
view read hold at u_merge/data_in[203] as +5.8 ps where flat timing read
-18.3 ps, and setup at u_lane7/seq_sol as +43.0 ps where flat timing read
-30.0 ps: the top wire from wire13179 to lanes 6 and 7 (23.3 fF) reaches
lane 7's pin with 157 ps of slew, which the lane's first cell, a hold buffer,
turns into 141 ps of delay. The lane's own wire from the pin to that cell
is 0.19 fF.

Trials
------

The stage was first run on top-route-7's routed database, one round. It
added 52 cells (5 setup buffers, 47 delay cells) and routed them with only
the 96 touched nets unrouted: the router's first pass took 20 minutes and
ended at 604 violations, and the last pass at 0. Flat hold went from -18.3 ps
to +5.7 ps, and flat setup from -30.0 ps to -3.6 ps, on a new miss at
u_lane3/scan_in[0]: its path, +9.9 ps before and only under the margin, had
taken a buffer after a hold buffer on a 4.5 ps wire, which added more delay
than the sharper edge saved. Setup pins on short wires are since left.

Flow
----

==================================== ============== ==============
step                                 top-route-7    this run
==================================== ============== ==============
clock slew round (5_3)               3 in series    3 split
ECO cells, functional round (5_3)    4              11
ECO cells, shift round (5_4)         85             81
setup, hold before the final round   -45.8, -6.7    -85.0, -3.1
final round (5_5)                    54 added, 16   45 added, 16
                                     resized        resized
setup, hold after 5_5 (view)         +10.7, +5.8    +1.2, +10.3
flat round 0 (SS func setup; hold)   \-             -24.7; -13.5 SS,
                                                    -10.1 FF shift
flat repair round (5_6)              \-             37 cells: 4 buffers,
                                                    33 delay cells
flat after the round                 \-             +3.8; +5.7 SS,
                                                    +5.6 FF
setup, hold in the final report      +10.7, +5.8    +0.9, +10.8
detailed route, last pass            0              0
cell area, utilization               71,336, 55%    71,338, 55%
==================================== ============== ==============

Setup and hold marked view are OpenROAD's with the lane's timing view, on
the extracted wires of each stage; the flat rows are flat_paths.tcl's on the
flow's own extraction. The flat round's 37 cells: buffers half-way to
u_lane7/seq_sol, coef_data[206], [207] and [233]; 16 delay cells at 12
u_merge/data_in registers beside the lane 4 and 5 outputs; 17 at 15 of
lane 3's lane_data and lane_ctrl pins (shift-mode hold at FF). The row
after 5_5 is the final report of 5_5's database, which this build also
streamed before the stage existed. u_lane3/scan_in[0]
(+6.8 ps of setup, under the margin) was listed and left.

The stage ran first with two rounds. The second round had only two setup
paths under the margin, both passing, and sized the buffer at
u_lane7/coef_data[233] up one step (BUFx6f to BUFx8): the larger input
loaded the long wire, the path went from +4.1 ps to -6.0 ps, and the router
took another 35 minutes. The stage now runs one round and resizes nothing
blindly (commit 25c36ca). The first round of that run went through the same
code with the same inputs, so its database was taken as the stage's output
without running the round again; a rerun of the stage from 5_5 in a separate
folder, with the committed scripts, is compared below.

Sign-off
--------

The full run gave SIGNOFF OPEN with 28 checks passed and one open: levels,
on the lane's own sign-off (lane-route-4), which is open on its mutant row
alone. clocks passes: the port skew row of top-route-7 (59.6 ps) is gone,
and its pending row was removed before the run. drc passed (0 markers
outside the rules that stock blocks break too, on 265 of 1,323 windows), and
so did lvs, routing, crossings, equiv, rtl, gatesim (24 of 24), mutants (27
of 30, control 19 of 20), coverage (96.3% of lines, 95.1% of branches),
power and IR.

=============== ============ ============ ============
figure          SS           TT           FF
=============== ============ ============ ============
setup (ps)      +0.2         +127.5       +172.3
hold (ps)       +29.2        +19.8        +10.8
shift hold (ps) +29.2        +19.8        +10.8
=============== ============ ============ ============

Port skew is 42.9 ps at worst (limit 50; 59.6 ps in top-route-7), clock
slew 52.7 ps, power 112.3 mW on the workload at TT, and the static drop from
the bumps 1.92% (limit 2%). Setup at SS is worst on m_axis_tready into
u_merge/m_axis_tdata[4], a port register that the split leaf buffer now
clocks earlier: +0.2 ps, against +10.1 ps in top-route-7, where that register
was the late one. Hold at SS and TT is worst on u_lane4/res_data[27] into
u_merge/data_in[219], and at FF on u_clock_entry/lane_reset_n[6].

Own checks
----------

=========================== ============================================= =======
check                       result                                         verdict
=========================== ============================================= =======
flat-timing                 func SS setup +3.8, hold +5.7; FF hold +5.6;   PASS
                            shift hold +5.7 SS, +5.6 FF
flat-clocks                 core_clk insertion 684.3 ps, skew 221.5 ps;    FAIL
                            rx_clk 145.6 to 147.6 ps, skew 24.9 to 25.1
slvt-share                  2.90% of 229,108 cells, 1.44% of the top's     PASS
                            own
gray-report                 32 buses, worst 127.4 ps and 40.5 ps at SS     PASS
scan-shift-top              8 of 8 chains, 44,809 flops, 5,601 or 5,602    PASS
                            a chain
four-state-top              7 of 7 control outputs known after reset       PASS
views-load                  every view of both levels at SS and FF         PASS
=========================== ============================================= =======

flat-timing passes for the first time: every path across the partition pins
now meets timing flat, on sign-off's netlists and parasitics, with the same
figures as the stage's own last flat round on the flow's extraction. The
worst setup endpoint is u_lane3/u_deskew/g_row[46].row_word[23]/SI (+3.8 ps),
the path through u_lane3/scan_in[0] that the round left alone.

flat-clocks still fails: the tree is that of top-route-7, and the figures
moved by 1 to 3 ps (partitions' registers 572.5 to 622.9 ps late, top
registers 480.8 to 684.3 ps, SRAM clock pins 482.4 to 597.9 ps). Its three
causes are those that top-route-7 traced, and the target stays listed.

Rerun of the stage
------------------

flow/flat_eco.sh with the committed scripts (commit 25c36ca, one round) was
run again from this build's 5_5_eco_final.odb in a separate folder, 8
threads. Its netlist after the round was identical to the adopted one, and
its SPEF identical but for the date line, so the adopted database is the one
that the committed stage makes.

Not done
--------

- ``make signoff`` from a clean checkout at this commit (the last, of release
  1.0, took 5 h 28 min). Run later at eb3380b, with the same figures:
  runs/make-signoff-3.rst.
- The lane's timing view still reads the partition pins better than flat
  timing (runs/top-route-8.rst); the flat round repairs the top against flat
  timing instead. A view with setup values over input transition and with
  the derates would let the earlier stages see these paths.
- u_lane3/scan_in[0] (+3.8 ps flat setup) stays under the round's 10 ps
  margin: its top wire is short and its driver is a hold buffer.
