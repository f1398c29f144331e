lane-cts-1: first clock tree of dps_lane
========================================

``make NUM_CORES=8 lane-cts`` on the RTL of commit 93b6c10, 8 threads, 1 min 51 s
from floorplan. The stage builds the core_clk and rx_clk trees with BUFx12f,
BUFx8 and BUFx4 (LVT) under a BUFx16f root, with the clock wires estimated on
M5, then reads the SDC again with the tree built so that the port budgets count
from the mean register arrival, and repairs setup and hold (15 ps margin).
Parasitics are placement estimates, so every figure here is an estimate.

::

   Clock core_clk   194.48  257.03 latency   62.55 skew
   Clock rx_clk     139.36  177.27 latency   37.91 skew
   [INFO RSZ-0032] Inserted 1688 hold buffers.
   worst slack max 173.68
   worst slack min 15.00
   Design area 4311 um^2 63% utilization.

============================ ============= ============ ==========
figure                       budget        lane-place-1 lane-cts-1
============================ ============= ============ ==========
core_clk insertion, max      200 ps        ideal        257 ps
core_clk skew in partition   25 ps nominal ideal        63 ps
rx_clk insertion, max        350 ps        ideal        177 ps
rx_clk skew                  80 ps         ideal        38 ps
setup WNS                    0             +189 ps      +174 ps
hold WNS                     0             +38 ps       +15 ps
cell area                    \-            3,963 um2    4,311 um2
============================ ============= ============ ==========

The core_clk tree misses both partition budgets of the plan. Its latest sinks
are deskew FIFO rows behind their clock gates, which the tree builder balances
only coarsely against the ungated flops. The 1,688 hold buffers are mostly on
scan paths between neighbouring flops of a chain, and they raise the
utilization by 5 points. Next: an own trunk for the gated rows and the result
FIFO, and hold repair of the shift paths with the scan enable held in shift
mode only.

Not run: routing, extraction, the fast corner, flat timing with the top.
