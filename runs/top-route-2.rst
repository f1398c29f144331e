top-route-2: the AHB tree at the top
====================================

``make top-final`` from commit 01323ef to the stage script of this record,
8 threads. Global routing now ends with no overflow, but the repair on the
routed wires finds the AHB registers without a clock tree, and the run was
stopped there each time.

The clock muxes were first marked dont_touch, on the view that setup repair
had cloned the hclk mux. That was wrong, and it brought two faults of its own:

- global_connect skips dont_touch cells, so marking them before the power grid
  left 12 supply pins open (``CHECK 12 supply pins unconnected``). They are now
  marked after it.
- Nothing can be inserted before a dont_touch load, and repair_design at
  global route then stopped on the scan_clk net (``RSZ-3006 Failed to insert
  buffer before loads for net scan_clk``). The clock ports' nets into the muxes
  are now dont_touch as well, set after repair_clock_nets, which stops on a
  dont_touch net (``RSZ-3006 ... for net hclk``).

A session that ran the stage up to the tree builder showed that the clone
comes from clock_tree_synthesis itself. Before it, the AHB net has 708 sinks
and no clone. The tree builder then reports::

   [INFO CTS-0010]  Clock net "clock_ahb_tap_out" has 2 sinks.
   [INFO CTS-0010]  Clock net "clock_local_tap_out" has 1485 sinks.

and a cell clone_1_clock_ahb_tap drives clonenet_1_clock_ahb_tap_out with 706
registers and no tree. This happens whether the tree starts at the mux's
output or at a tap buffer beside it, as the core tree's local sinks do, which
are not cloned. A second clock_tree_synthesis on the clone's net stops with
CTS-0065. On routed wires the registers' clock slew reaches 6.4 ns::

   578.65 1322.21  164.81  246.35 ^ clone_1_u_clock_entry/u_ahb_clock_mux/_4_/Y (AO21x2_ASAP7_75t_L)
          6431.24 2141.24 2387.59 ^ u_ahb_regs/subframes[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
   [INFO RSZ-0046] Found 1902 endpoints with hold violations.

The placement estimate hides it: the tree stage reports setup WNS 0.00 ps and
hold +4.9 ps. The cause of the clone is not found yet. The AHB net's sinks are 699 SDFHx1,
5 DFFHQNx1, 2 DFFASRHQNx1 and three lockup latches, and a trial that held the
latches off the tree until it was built still showed the clone, so the
latches are not the cause. The next step is to
build the AHB tree in a session of its own before the core trunk, or to find
which of the AHB sinks makes the tree builder split the net.

============================= ============== ==============
figure (SS, placement RC)     top-route-1    this run
============================= ============== ==============
partition pin arrival         332 ps         333 ps
partition register arrival    536 ps         537 ps
top register mean             533 ps         543 ps
bank clock pins               533-547 ps     532-549 ps
setup WNS after the tree      -31 ps         0.00 ps
hold WNS after the tree       +5.0 ps        +4.9 ps
global route overflow         280, then 0    0
============================= ============== ==============

Not run: detailed routing, extraction and sign-off of the top.
