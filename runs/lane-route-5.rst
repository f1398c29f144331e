lane-route-5: dps_lane with the mended RTL
==========================================

``make lane-final lane-abstract`` from an empty build folder at commit
f6bcfff, 8 threads, then ``signoff run signoff/dps_lane.toml --record -j 4``
at d7291a1 (runs/signoff.csv). The lane's RTL changed in three places since
lane-route-4 (runs/bench-cases-1.rst): the deskew FIFO takes its expected
position from seq_pos in every slot without a release, drops a frame start in
resync once a packet completes behind it, and the rx reset synchronizer's
second stage takes the assertion on rx_clk. The flow is that of lane-route-4.

The first sign-off run failed on crossings alone::

   fail reset/rx_rst_n: u_rx_reset_sync.stage2: matches no crossing that an earlier entry has not taken

since rx_rst_n now reaches only the synchronizer's first stage without a
clock. The reset crossing entry of signoff/dps_lane.toml names that stage
alone (d7291a1), and the second run gave ``SIGNOFF OPEN dps_lane`` with 26
checks passed and mutants open alone (25 of 30 against 26, control 18 of 20,
the same five survivors as in mutants-3).

The second stage of the rx synchronizer has no clear and became a scan flop;
the registers that the deskew FIFO no longer needs (own_valid,
released_in_sync) balance it, so the chains still hold 5,329 flops (1,332 to
1,333 a chain, two lockup latches). Detailed routing ended with no violation.

=============================== ==================== ====================
figure                          lane-route-4         this run
=============================== ==================== ====================
cells at synthesis              25,225               25,028
hold buffers (4_cts, 4_hold     248, 617, 63         183, 612, 59
shift, 5_1_grt)
cell area, utilization          4,299 um2, 63%       4,283 um2, 63.2%
setup WNS func SS / TT / FF     +31.3 / \- / +154 ps +32.8 / +115.4 /
                                                     +158.8 ps
hold WNS func SS / TT / FF      +31.1 / \- / +7.2 ps +28.3 / +14.1 / +4.2 ps
hold WNS shift SS / FF          +17.5 / +7.2 ps      +21.6 / +4.2 ps
core_clk mean insertion (SS)    188.3 ps             177.9 ps
rx_clk mean insertion (SS)      118.6 ps             117.8 ps
core_clk port skew (SS)         10.9 ps              11.8 ps (limit 50)
clock slew (limit 60 ps)        24.0 ps              29.5 ps
wire length                     137,679 um           134,518 um
power (test=random, TT)         12.36 mW             12.36 mW
IR drop VSS / VDD               0.41% / 0.41%        0.45% / 0.49%
coverage lines / branches       97.4% / 96.7%        97.3% / 96.6%
=============================== ==================== ====================

lane-route-4's power and IR figures are those of lane-signoff-2, which ran
its sign-off again with the lane testbench as the own bench. DRC ran on 36
of the die's 77 windows with no violation, LVS passed, and gate simulation
passed 24 of 24.

Own checks on this run's netlist: ``make scan-shift-lane`` gave 4 of 4
chains shifting, 5,329 of 5,329 scan flops on chains, and
``make four-state-lane`` 6 of 6 control outputs known from 71.2 ns.

The lane's clock reaches its registers about 10 ps earlier than in
lane-route-4, which moved the top's tap balance (top-route-14).
