top-route-1: top clock trunk and first global route of horcajo_dps
==================================================================

``make top-final`` at commit e9727cb, 8 threads, on the routed lane's views
(lane-route-1). The run built the plan's core_clk trunk, repaired the tree and
stopped in global routing with overflow. Three attempts at the trunk came
before it, each on the same placement.

Trunk
-----

The stage builds the trunk itself: a repeater beside the clock mux at the
northeast corner, repeaters every 80 um along the band between the partitions
and the banks to the block's centre, then a balanced tree (centre, quarters,
eighths) to the eight partition clock pins. The top's other sinks hang on a tap
at the centre, whose tree the tree builder makes, and the tap is delayed by
buffers until the top's registers arrive with the partitions' registers
(partition pin plus the lane's own 204 ps). The partition timing view written
from the placed lane had a clock pin of 1,323 fF, one unbuffered net, and put
the pins at 2.4 ns, so the trunk waits for the routed lane's views.

The first trunk, with LVT BUFx16f, reached the pins too late::

   TRUNK partition pins 390.9 ps, partition registers 594.8 ps, top registers 592.0 ps

The repeaters cost about 40 ps each for 80 um and the mux's AO21x2 64 ps for
the wire to the first repeater. With SLVT repeaters, a repeater beside the mux
and SLVT buffers in the local tree::

   TRUNK partition pins 332.7 ps, partition registers 536.6 ps, top registers 475.4 ps
   TRUNK partition pins 332.1 ps, partition registers 536.0 ps, top registers 532.5 ps
   TRUNK 2 delay buffers on the local tap

In the second attempt the SRAMs took the nearest leaf of the local tree, and
bank 0's was 204 um away, which clocked it at 815 ps. Each bank now takes its
partition's branch through a chain of delay buffers beside the bank, grown
until the bank is clocked with its partition's registers::

   TRUNK u_bank7/u_sram clocked at 546.2 ps against its partition's registers at 541.7 ps, 6 buffers
   TRUNK u_bank0/u_sram clocked at 533.7 ps against its partition's registers at 531.2 ps, 5 buffers

The hold margin of 15 ps put 3,196 hold buffers into the top, some on the
stream's tready path, which then missed setup by 35 ps. With 5 ps, as in the
lane, the tree stage inserted 551.

============================= ========= ========= ========= ============
figure (SS, placement RC)     attempt 1 attempt 3 run       limit
============================= ========= ========= ========= ============
partition pin arrival         391 ps    324 ps    332 ps    \-
partition register arrival    595 ps    528 ps    536 ps    595 ps
top register mean             592 ps    524 ps    533 ps    \-
bank clock pins               \-        up to 815 533-547 ps \-
setup WNS after repair        \-        -52 ps    -31 ps    0
hold WNS after repair         \-        +14 ps    +5.0 ps   0
hold buffers                  \-        3,196     551       \-
============================= ========= ========= ========= ============

The remaining setup miss is func-mode timing of a scan path: the lockup latch
ahead of lane 7, clocked at 582 ps by the far end of the local tree, opens after
lane 7's registers and leaves its output 31 ps short. The latch now stands
beside the partition pin and is clocked from the partition's branch.

Global route
------------

::

   [INFO GRT-0096] Final congestion report:
   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1737678   186117     10.71%    3 / 0 / 112
   M3       2140681   246759     11.53%    0 / 3 / 149
   M4       1648608   174860     10.61%    1 / 0 / 6
   M5       1711559   245797     14.36%    0 / 2 / 12
   Total    9676232  1068667     11.04%    4 / 6 / 280
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is low everywhere, and every overflow lies at x = 617 to 623 um, y =
99 to 109 um, on AHB-Lite nets. The pin placer had spread the east pins over
the whole east edge, and lane 7's partition leaves only the 1.2 um edge margin
beside it, so the pins there had no room to leave. The east pins are now held
to the edge above the partition row.

A second run at commit 454d39a, with the pins moved and the lockup latches
clocked from their partitions' branches, met setup after the tree (WNS 0.00
ps, hold +4.9 ps) and routed globally with no overflow::

   Total    9676114   976875     10.10%    0 / 0 / 0

Its repair on the routed wires then found 1,902 hold misses, the worst -2.1
ns, all on AHB registers::

   507.75 1139.16  136.75  209.34 ^ clone_1_u_clock_entry/u_ahb_clock_mux/_4_/Y (AO21x2_ASAP7_75t_L)
          6431.24 2141.24 2387.59 ^ u_ahb_regs/subframes[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)

A clone of the hclk mux drove the AHB registers directly, and the tree stage
had built no tree there (``Clock net "ahb_clock" has 2 sinks``). The placement
estimate hid the 6 ns slew. The run was stopped. top-route-2 follows the clone
to the tree builder itself.

Not run: detailed routing, extraction and sign-off of the top.
