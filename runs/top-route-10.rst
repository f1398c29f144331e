top-route-10: an inverter tree with region taps, on the new lane view
=====================================================================

The fourth attempt at core_clk across both levels, by the budget of the plan
(doc/plan.rst, core_clk). Against top-route-9 the tree changes in three ways.

- Every driver of the trunk and the tree is an SLVT inverter (INVx13), with
  an even count from the mux to each partition pin, so that both edges
  arrive together. In top-route-9 the buffer trunk passed the falling edge
  34 ps late at the partition pins and 64 ps late after the delay chains,
  and the latest sinks were lockup latches, which open on it.
- The local tap at the centre and the far taps on two eighth nets are gone.
  Each eighth net drives four inverters of one kind, the two pin inverters
  and a region driver beside each pin. The top's own sinks join the region
  of the nearest partition pin, each region has a tap at the centroid of its
  sinks with a small tree, and each SRAM hangs on its region driver.
- Delay is added by chains of inverter pairs (INVx2, the last pair sized
  for the arrival nearest the target), set on placement estimates, on
  global-route wires and again on extracted wires in the first ECO round.
  In that round the partition pins are first brought to the latest one, and
  the early leaves of each region tree to its latest leaf.

Trials at detailed routing
--------------------------

The tree was judged at detailed routing (5_route) before the ECO rounds, by
the flat clock script on the flow's own extraction of the top and the lane's
sign-off parasitics (SS, 5% derate). Three layouts were read.

======================= =============== =============== =============== ===============
figure                  top-route-9     old lane view   160 nm trunk    new lane view
======================= =============== =============== =============== ===============
core_clk insertion      684.3 ps        584.5 ps        608.2 ps        626.5 ps
core_clk skew           221.5 ps        134.9 ps        137.9 ps        132.9 ps
partition pins (late)   343.9 to 386.2  356.1 to 381.0  363.3 to 404.5  336.5 to 365.1
falling after rising    +34 to +40 ps   -2 to -4 ps     -3 to -5 ps     -1 to +2 ps
edge at the pins
top registers (late)    550.7 to 622.9  517.0 to 583.0  \-              504.1 to 626.5
lockup latches (late)   626.5 to 684.3  552.6 to 578.2  \-              \-
======================= =============== =============== =============== ===============

The first column is sign-off's reading of top-route-9. The falling edge now
keeps pace with the rising one, and the latches have left the ends of the
range. Two causes remain, and the ECO round takes them on.

- Lane 3's pin came 25 ps after lanes 0 and 1. Its eighth net took 40 um of
  M5 in a detour beside the band and carried 20 fF, where the other eighth
  nets carried 10 fF.
- The tree builder left the leaves of one region tree far apart. In region 4
  of the new-view layout the leaves fed by one of its two branch buffers sat
  at 603 to 624 ps and the others at 506 to 534 ps, because that branch also
  reached two registers at the north edge.

The 160 nm trunk used the layers' next legal width on M6 and M7 (80 nm
spacing) for every trunk and tree net. It was not faster: the east half came
later than at minimum width, and the partition pins spread over 41 ps. It is
not kept, and the trunk stays at minimum width with double spacing.

Full flow on the new lane view
------------------------------

The layout with the new lane view (last column above) was taken through the
ECO rounds, the flat repair round and GDS (``make top-final``, 8 threads),
with the first form of the tree (one inverter driving both directions at
each node) and the ECO clock balance of commit c4dc40d. The flow was that
of commit 01b7920 with eco.tcl and clock_balance.tcl of c4dc40d.

==================================== ============== ==================
step                                 top-route-9    this run
==================================== ============== ==================
first ECO round: pairs at early      \-             8 at partition
pins and leaves                                     pins, 229 at
                                                    leaves
cells added, functional round (5_3)  11             588
cells added, shift round (5_4)       81             292
setup, hold before the final round   -85.0, -3.1    -81.9, -71.1
final round (5_5)                    45 added       184 added
flat repair round (5_6): paths under 66, 37 cells   6, 5 cells
the margins, cells added
setup, hold in the final report      +0.9, +10.8    -6.3, -16.8
detailed route, last pass            0              0
==================================== ============== ==================

The new view did what lane-view-1 expected of it: the flat round found 6
paths under its margins where top-route-9's found 66, and added 5 cells.

The clock did not hold its balance through the ECO rounds. Read flat on
the flow's extraction of the final database, core_clk reaches 670.0 ps with
148.8 ps of skew.

=============================== ========== ============== =============
sink group                      sinks      earliest (ps)  latest (ps)
=============================== ========== ============== =============
partition registers, lanes 0    39,792     437.0          591.8
to 7
top registers, regions 1, 2,    157        462.5          593.2
5 to 7
top registers, region 3         747        462.4          612.1
top registers, region 4         591        433.3          670.0
SRAM clock pins                 9          463.7          590.5
=============================== ========== ============== =============

Earliest is the early arrival and latest the late one, as the flat clock
script takes them. The latest sink is scan_lockup_1 in region 4.

Three things undid the balance of the first ECO round.

- The final round's clock slew repair took the inverter pairs that the
  balance had put ahead of ten leaves of region 4 for clock pins, and moved
  them behind a copy of the branch buffer. The 134 registers behind it came
  45 ps late (clock_slew_final_1, 634 to 643 ps). The repair now leaves the
  inputs of buffers and inverters alone.
- Region 4's tree still had its slow branch: two reset synchronizer
  registers at the north edge stretched one branch buffer's net over 95 um.
  The third form of the tree gives sinks far from their region's centroid
  taps of their own.
- A pair ahead of a pin inverter changes the pins of its eighth net, so the
  ECO route routed those nets again, and the pins came out 22 ps apart
  (367.8 to 389.9 ps) after they had been brought within 5 ps.

Third form at detailed routing
------------------------------

The third form (commit 698945b: far sinks on taps of their own, half-way
inverters in the band tree, leaves balanced in the tree stage) was routed
on the new lane view and read the same way, before any ECO round.

============================ ============== ==============
figure                       first form     third form
============================ ============== ==============
core_clk insertion           626.5 ps       597.1 ps
core_clk skew                132.9 ps       163.0 ps
centre to partition pins     144 to 173 ps  138 to 189 ps
partition pins (late)        336.5 to 365.1 322.5 to 373.0
top registers (late)         504.1 to 626.5 532.4 to 597.1
region 4 tree (late)         504.1 to 626.5 532.4 to 574.7
============================ ============== ==============

The far taps took region 4's slow branch away: its tree now spans 42 ps
where it spanned 122 ps. The half-way inverters did not shorten the band
tree. On the band, 79 um of M6 takes 31 to 48 ps a stage, where 78 um of the
trunk's M6 along the north edge takes 15 to 28 ps, and lanes 2 and 3 again
came last behind their eighth net, so the pins spread over 50 ps and set
the skew. The wires of the band tree, and not the drivers, are now the
stage to work on: the band carries every bus between the partitions and the
banks. The ECO rounds of this form were not run.

Sign-off of the trial
---------------------

``signoff run signoff/horcajo_dps.toml -j 6`` on this database, with the
lane's sign-off of lane-signoff-2 beside it, was not a pass, as the figures
above foretold. It passed bench, crossings, placement, parasitics, corners,
grid, coverage, power, equiv, constrained, exceptions, sdc, rtl, lvs,
macros, gatesim (24 of 24), routing, mutants and drc (0 markers outside the
rules that stock blocks break too), and read SIGNOFF FAIL with 24 passed,
failed: ir, slack, clocks, electrical and record (its figures were not
recorded), and open: levels. The failures:

- slack: setup -6.3 ps at SS into u_coef/access_addr[5] (one endpoint), hold
  -18.2 ps at FF from m_axis_tready into u_merge/m_axis_tdata[16] (12
  endpoints), and shift-mode setup -55.4 ps from hresetn into
  u_ahb_regs/staging[127] (52 endpoints)
- electrical: two pins of u_coef at 333.4 and 322.7 ps of slew (limit 320)
- clocks: port skew 54.9 ps (limit 50), the core reset synchronizer at
  599.7 ps against the ports' mean of 544.8 ps, in region 4's slow branch
- ir: VDD 2.09% at the table (limit 2%), 1.92% in top-route-9

The port registers of the stream and the reset synchronizer sit in region 4,
whose tree the final round's slew repair pulled apart. These misses are
those of the first form's clock and are not carried into the flow.

Not done
--------

- The third form of the tree has been read at detailed routing only. Its ECO
  rounds, with the slew repair that leaves inverter inputs alone, and its
  sign-off were not run.
- The own checks were not run on the trial's sign-off outputs; the flat
  clock figures above are the flat clock script on the flow's extraction.
- ``make signoff`` was not run on this flow.
