top-route-14: horcajo_dps with the mended RTL (stopped in the last ECO stage)
=============================================================================

``make top-final bump-sources`` at commit a2d79ad, 8 threads, on the views
of lane-route-5, from an empty top build folder. The top's RTL changed since
top-route-13 in its AHB reset synchronizer, which now asserts on the next
hclk edge; the lanes carry the three mends of runs/bench-cases-1.rst. The
flow is top-route-13's with one change to the clock balance.

Not finished: no routed database, no sign-off, no own check and no
hand-off view came out of this run, so every top figure of the README is
still make-signoff-5's, on the RTL before the mends.

Clock balance
-------------

The first attempt (at d417ab3) stopped in 5_2_balance::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [ERROR EST-0104] inconsistent parasitics state

The lane's registers now take core_clk about 10 ps earlier (lane-route-5),
so the top's far taps sat just outside the balance window of +/-10 ps
(531.7 ps against 521.5 ps at far tap 1). One delay buffer (BUFx4, about 24
ps) is longer than the window, so the chain removed a buffer and put it back
forty times, and the forty incremental global routes left congestion that
the stage's last route could not clear. balance_chain now stops where a
step crosses the window and keeps the nearer side (a2d79ad). The second
attempt passed the stage::

   BALANCE clock_far_tap_1: sinks at 533.6 ps against the partitions' registers at 521.7 ps, +0 delay buffers
   BALANCE clock_far_tap_2: sinks at 511.8 ps against the partitions' registers at 521.7 ps, -1 delay buffers
   BALANCE partition registers 521.7 ps, top registers 513.6 ps, local tap -2 delay buffers

Routing and the ECO stages
--------------------------

=================== ==============================================
stage               result
=================== ==============================================
5_route             5 M2 spacing markers, 67 min
5_3_eco             setup -13.2 to +7.3 ps, hold -1.6 to +5.8 ps
5_4_eco_route       7 M2 spacing markers
5_5_eco_final       4 M2 spacing markers, setup +2.3 ps, hold +5.0 ps
5_6_flat_eco        round 0, 0 paths under the margins
5_7_eco_shift       stopped on DRT-1231
=================== ==============================================

The slack figures are the stages' own, before and after each repair, on
global-route or extracted wires. make-signoff-5 reached 6_final through the
same stages with no router violation.

Every marker of 5_route, 5_4_eco_route and 5_5_eco_final lies at
x = 492.46 um on M2, the east edge of u_bank6/u_sram (mirrored), between the
macro and the wires of u_bank6/net7114, net7133, net7169 and net7184. These
nets join the macro's wd_in pins on that edge to buffers placed below it
(place7114 at 491.2, 117.7 um), and the router runs them along the edge.
The macro's LEF obstructs M1 to M3 over its whole area and gives each wd_in
pin as an M4 shape on that edge, so each marker is where a wire leaves a
pin downwards beside the M2 obstruction. The full reroute of 5_4_eco_route
left them in place, so they need a change
to the inputs (a keep-out strip of M2 along the macro's pin edge, or the
buffers kept off the edge), not another route.

5_7_eco_shift added one hold buffer and stopped in its detailed route::

   [ERROR DRT-1231] Pin u_merge/data_in\[257\]$_DFF_P_/SE does not have access point

The buffer's legalization left the scan flop's SE pin without an access
point. Before its repair the stage reported ``worst slack max -68.59`` in
shift mode on its extraction, which was not traced.

Not done: the cause of the lost access point, the M2 markers, and the
shift-mode setup figure. With them open the top was not signed off with
the mended RTL.
