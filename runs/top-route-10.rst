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
