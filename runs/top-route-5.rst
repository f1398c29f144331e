top-route-5: the top with the renamed chain nets and the ECO stages
===================================================================

``make top-final`` at commit 92666f6 with eco_route.tcl of f798a01, 8
threads, on the lane of lane-route-3, then sign-off without drc
(``signoff run signoff/horcajo_dps.toml --only ... -j 6``) and
``make flat-clocks`` on that run. The committed flow builds the lane of
lane-route-4 since 6c04ad1, so this top is not a sign-off candidate. It
tried the stitch fix of top-route-4 and the new ECO stages on a full build
before the closing build.

Changes against top-route-4:

- the partition's chain net takes the name scan_partition_out_k, and the
  stitch stops on any net named as a port that it does not carry;
- leaf clusters of at most 25 um at the top;
- the trunk rule at the layers' minimum width with double spacing, since the
  width tables of M6 and M7 allow 32 nm and then 160 nm;
- two ECO stages after detailed routing: functional repairs on extracted
  wires (5_3_eco), then shift-mode hold on global-route wires and a full
  detailed route (5_4_eco_route).

The ECO
-------

On the routed database the functional round found::

   ECO BEFORE      worst slack max 10.35, worst slack min -8.53
   [INFO RSZ-0032] Inserted 21 hold buffers.
   ECO functional: 23 cells added, 0 moved or resized, 0 removed
   ECO AFTER       worst slack max 10.35, worst slack min 5.26

On top-route-4's routed database the same round took setup from -15.06 to
+3.12 ps and hold from -0.41 to +6.43 ps with 12 cells added and 6 resized.

The first shift round stopped after its hold repair::

   [ERROR GRT-0116] Global routing finished with congestion.

It had kept every other net's route and rerouted only the changed ones. The
stage now routes globally in full after the new cells are placed. With that,
the shift round added 51 hold buffers (422 endpoints at -43 ps on
global-route wires, -17.5 ps left with RSZ-0064), and the detailed route
from fresh global routes ended with 0 violations in 39 minutes. Sign-off on
extracted wires then found no shift hold miss, so the global-route figure
was pessimistic by at least 17 ps here.

Sign-off
--------

20 checks passed, gatesim with 24 of 24, power and IR among them. The
failures were pending rows that no longer fail (equiv, rtl, the slew, setup,
shift hold, output hold, port skew and constrained rows), and three real
misses:

- crossings: chains 3 and 4 now end on hclk registers
  (u_ahb_regs.residue_errors[6], u_coef_cdc.held_data[233]), which drive
  scan_out ports timed on core_clk, and the lockup entry of top-signoff-1
  matches nothing, because the lockups now sit after the partitions;
- clocks: 70.1 ps of clock slew at TT on u_coef/request_check_2[7], 16 pins
  over 60 ps. The leaf clkbuf_leaf_11 reaches registers from 501 to 593 um,
  so the 25 um cluster limit did not bound it. The ECO now gives such
  registers a buffer beside them (23 registers on four clock nets of this database);
- levels: the lane's own run is open on mutants.

Final report of the flow: setup +8.6 ps, hold +3.6 ps, 71,271 um2 and 55%.

Flat clocks
-----------

=========================== ======== ========
sinks at SS                 early    late
=========================== ======== ========
top registers               329.3    682.3
SRAM clock pins             486.6    594.3
u_lane0 to u_lane3          455.8    597.7
u_lane4, u_lane5            467.1    613.5
u_lane6, u_lane7            453.5    594.9
=========================== ======== ========

Insertion 682.3 ps and skew 333.3 ps, against 595 and 100 (803 and 377 in
top-signoff-1). The partitions' registers now reach their late latency at
590 to 614 ps, and the misses come from the top's own sinks. The earliest
are the scan lockup latches, which take the partition's branch net beside
the partition pin (scan_lockup_9 early at about 330 ps). The latest is a
register at the far end of the long leaf above (u_coef/request_check_2[0]
at 682 ps). The lockups belong on the top's local tree, where the flops on
either side of them are balanced.
