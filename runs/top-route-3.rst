top-route-3: the AHB tree built, and the top's first detailed route
===================================================================

``make top-final`` at commit 5d478c9 (flow of 7499ee5), 8 threads, on the lane
of that commit. It builds the AHB tree that top-route-2 lacked, routes the top
globally with no overflow, and then stalls in detailed routing. The run was
stopped after 22 passes; its lane was rebuilt at the same time for other
reasons (lane-route-2), so the top is being rebuilt on that lane with the fixes
below.

The AHB tree
------------

The clone was of the AHB tap, which stood beside the hclk mux at the
northeast corner. Of its 709 sinks, 706 lie 280 to 390 um from the west edge
and only the two AHB reset synchronizer flops lie beside the mux
(x = 595 um). The tree builder split the far sinks off onto a clone of the tap,
whose net was not in its list of nets and so got no tree. The tap now stands at
the registers' centroid, (303, 167) um, and the two synchronizer flops are
moved beside it, next to the registers that they reset, so that the net's
sinks form one cluster::

   TRUNK AHB tap at (303.3, 167.1) um for 707 sinks, 2 reset synchronizer flops moved beside it
   [INFO CTS-0010]  Clock net "clock_ahb_tap_out" has 707 sinks.

The tree stage now stops with an error if any net named clonenet_* exists
after the tree builder.

Shift-mode hold at the tree
---------------------------

A second stage (hold_shift.tcl) repairs hold with the shift-mode SDC after the
tree. At the top it started from -283.6 ps on 338 endpoints and ended at
+5.0 ps (placement RC).

Global route
------------

No overflow after repair (M2 to M7, 10.1% of the resources used), 817 hold
buffers at global route. Timing after the repairs (global-route RC, SS and
FF)::

   worst slack max -11.43
   worst slack min -4.97
   scan_out[1] (output)   1170.74 1182.17  -11.43 (VIOLATED)

and the slew report named three causes::

   place6187/A                           320.00  633.27 -313.27 (VIOLATED)
   u_clock_entry/u_ahb_clock_mux/_2_/A   320.00  454.97 -134.97 (VIOLATED)
   u_merge/hold12006/Y                   320.00  413.78  -93.78 (VIOLATED)

- test_mode, held at 0 by case analysis, is neither buffered by buffer_ports
  nor repaired by repair_design: 12 loads on one unbuffered net. The place and
  global-route stages now free it while ports and wires are repaired.
- seq_sol runs from a lane's output pin, whose view has no capacitance limit,
  over a long wire: the global-route repair now buffers by length, as the
  placement repair did.
- Hold buffers placed after the wire repair drive long wires: global route now
  repairs wires a second time after hold, and hold once more.

Detailed route
--------------

The router fell from tens of thousands of markers to 42 by the 11th pass and
then stayed between 39 and 43 for eleven passes, all of them one rule on one
layer::

   [INFO DRT-0199]   Number of violations = 39.
   Viol/Layer          M5
   Rect Only           39

M5 carries the LEF58 rectangles-only rule, and the trunk's non-default rule
gave its nets double width on every layer, so its wires on M5 (0.048 um, a
width that is not in the layer's width table either) met single-width vias
and stubs in non-rectangular shapes. The rule now doubles the width on M6 and
M7 only, where the plan puts the trunk, and doubles the spacing on every
layer. A weakness stays: 0.064 um is not in the width table of M6 and M7
either (0.032, 0.16, 0.288 um and wider). The router does not flag it, and
sign-off's DRC deck decides; the next legal width, 0.16 um, is five times the
default. Wire length at the stop: 553,258 um, 208,880 vias, nothing on M8 and
M9 (power only).

Not reached in this run: extraction, GDS and sign-off of the top.
