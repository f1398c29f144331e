top-place-1: first synthesis and placement of horcajo_dps
=========================================================

Commit 1e53864, ``make NUM_CORES=8 top-place top-check``, 8 threads, with the
lane abstract of lane-place-1.

Synthesis gave 9,364 cells, of which 9,347 are the top's own standard cells,
next to eight lane black boxes and nine SRAMs. The die is 625.1 x 208.4 um
(3.00:1) with the eight partitions along the south edge, lane 0 westmost,
10 um channels, the banks upright above their partitions and the table at the
north centre. Repair added 1,135 buffers, mostly on the long wires between the
lane pins and the top ports (a 150 um wire limit was needed, as without it the
slew on those wires reached 1.2 ns).

::

   worst slack max 3.58
   worst slack min 38.34
   tns max 0.00
   Design area 70711 um^2 55% utilization.

The three worst setup paths are scan paths that exist in functional mode,
because the ASAP7 scan flop's Liberty times SI whatever SE holds: a lockup
latch into u_lane0/scan_in[0] (+3.6 ps, a half-cycle path), then
u_coef/request_check_2[0]/SI (+8.2 ps), then a crossing from scan_in[4] into an
AHB register (+22.4 ps against its 800 ps bound). The functional paths have more
margin. These scan hops are the first thing to fix when the clock tree is in.

The floorplan check passed (gaps next to partitions, macro orientation, pin
sides, routing layers, chains). pdngen reported 50 PDN-0195 warnings near the
table, where vias between M2 and M5 were left out; the grid is not yet judged.

Not run: clock tree, hold repair, routing, extraction, IR drop, full sign-off.
The lane's timing view is taken from its placed database, so every top figure
is an estimate.

.. image:: horcajo_dps_place.png
