lane-signoff-1: first full sign-off of dps_lane
===============================================

``signoff run signoff/dps_lane.toml -j 4`` on the routed lane of lane-route-1,
twice: once at commit abae2b7 with the benches of the time, and once with
``--record`` (runs/signoff.csv) after the configuration and constraint fixes
of commit e9727cb, on the same layout. Each took about 25 minutes.

First run::

   FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
   FAIL  crossings    fail unlisted/func: 285 crossings with no [[crossing]] entry
   FAIL  electrical   fail port_buffers: 49 ports meet logic with no buffer or pad between
   FAIL  slack        fail recovery/shift/SS: -3.423 ns, rx_rst_n to u_rx_reset_sync/stage2$_DFF_PN0_/RESETN
                      fail hold/shift/SS: -0.3691 ns, lane_data[20] to lane_data_reg[20]$_DFF_P_/D; 49 of 10744 endpoints miss
   FAIL  gatesim      fail synth/test=workload: fails from ones: %Error: dps_coef_table.v:120: Assertion failed
   SIGNOFF FAIL dps_lane (not signed off): 20 passed

Fixes before the second run:

- The lockup latches are listed under [[allow]].
- The crossings are listed: the elastic buffer's Gray pointers and flush
  handshake as synchronizers, rx_rst_n as a reset, and the buffer's words as
  qualified data.
- rx_rst_n took the shift mode's 4 ns input delay on top of its 800 ps bound.
  It now has no input delay in shift mode, as in func mode.

Second run::

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   OPEN  electrical   12 of 13 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  gatesim      0 of 24 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN dps_lane (not signed off): 22 passed; open: mutants, gatesim, slack, electrical

================================ =================== =================
figure                           run 2               limit
================================ =================== =================
setup slack, func, SS / TT / FF  +65.7 / +135 / +177 ps  0
hold slack, func, SS / TT / FF   +3.9 / +8.9 / +2.0 ps   0
setup slack, shift, SS           +818 ps             0
hold slack, shift, SS            -369 ps (49 ends)   0
core_clk mean arrival, SS        204 ps              \-
rx_clk mean arrival, SS          136 ps              350 ps
clock slew                       27.4 ps             60 ps
router violations, DRC           0, 0 (13,811 stock markers not judged) 0
IR drop                          0.35% (2.4 mV)      1.0% share
power (workload, TT)             7.16 mW             \-
cell area, utilization           4,433 um2, 65.2%    \-
coverage (all benches)           96.1% lines, 96.3% branches  90%
mutants                          25 of 30, control 18 of 20   26, 14
================================ =================== =================

What stays open, each in signoff/pending:

- Gate simulation fails in every run from the all-ones start. The coefficient
  table's one-hot assertion fires at 1 ns, because reset_n comes from a
  register that starts high before the reset has acted. The assertions must be
  armed by a reset seen, which is an RTL change for the next pass.
- In shift mode the lane inputs change with scan_clk while the receiver's
  flops, on the rx tree through its mux, see the clock about 370 ps later. The
  flow repairs hold in func mode only. Shift mode joins the hold repair in the
  next layout pass.
- 49 input ports drive logic directly. The lane's place stage has no
  buffer_ports yet.
- The mutant shortfall of one, with the survivors' reasons.

The lane's power is 7.2 mW in the workload, against the plan's 4.0 mW a
partition. The plan's estimate takes 0.1 activity for logic, and the clock
alone is 3.0 mW here. The plan's drop estimate for the top rests on 4.0 mW a
partition, so the top's sign-off must judge the drop with the lanes' real power.

Not run: flat timing with the top, which waits for the routed top.
