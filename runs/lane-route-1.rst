lane-route-1: first routed dps_lane
===================================

``make lane-final`` at commit abae2b7, 8 threads, on a clean build folder:
synthesis to GDS in about 70 minutes, 43 of them in detailed routing. The clock
tree and both routing stages now load SS and FF together, so that hold is
repaired at the fast corner as sign-off checks it. The hold margin fell from 15
to 5 ps, and the HB1xp67 to HB4xp67 delay cells, which synthesis keeps out
with the other xp cells, are free for the hold repair only.

The first attempt at the tree with two corners stopped with the old margin::

   [INFO RSZ-0046] Found 4515 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Its worst hold slack was only -0.7 ps before the margin, on scan paths
between neighbouring flops of a chain at FF, so the 15 ps margin was the cause.
With 5 ps and the delay cells the tree stage inserted 2,665 hold buffers and
global routing 59 more.

Global routing, after repair::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        156448    65739     42.02%     0
   M3        239082   115535     48.32%     0
   M4        182948    21923     11.98%     0
   M5        176081    14577      8.28%     0
   M6        111720      266      0.24%     0

Detailed routing started at 7,972 violations and reached 0 after eight passes,
most of them eol keep-out and spacing markers on M2 and M3. Extraction is
OpenRCX with the kit's one rule set, so SS and FF take the same parasitics.

=========================== ============ ============ ==============
figure                      lane-cts-1   lane-route-1 limit or plan
=========================== ============ ============ ==============
setup WNS (SS, extracted)   +174 ps est. +69.5 ps     0
hold WNS (FF, extracted)    +15 ps (SS)  +2.0 ps      0
core_clk mean insertion     \-           204 ps       200 ps (plan)
rx_clk mean insertion       \-           136 ps       350 ps
cell area                   4,311 um2    4,465 um2    \-
utilization                 63%          65%          \-
hold buffers                1,688        2,724        \-
router violations           \-           0            0
=========================== ============ ============ ==============

The worst setup paths are the coefficient inputs, whose budget of 700 ps
leaves the lane 70 ps. M2 and M3 carry most of the wire while M4 to M6 stay
below 12%, which is why detailed routing is slow. Higher global-routing
adjustments on M2 and M3 would move wire up, and are the first change for the
next lane run.

Not run here: sign-off (see the sign-off record), flat timing with the top.
