top-route-15: horcajo_dps with the mended RTL, routed and signed off
====================================================================

``make top-final bump-sources`` at commit dafc531, 8 threads, on the build
folder of top-route-14: every stage up to 5_6_flat_eco was up to date (same
inputs, same commands) and was kept, and 5_7_eco_shift, 6_final and the GDS
were made again with the new last stage (a comment in
flow/tcl/keep_out.tcl was corrected after this run; its code is
unchanged). Then ``signoff run
signoff/horcajo_dps.toml --record -j 5`` on the lane of lane-route-5, the
hand-off views, and the own checks.

The last stage
--------------

top-route-14 stopped in 5_7_eco_shift. Its three causes, each read from
that run's databases and logs:

- Shift-mode setup. hresetn resets the register file synchronously and in
  shift mode keeps only its bound of 800 ps from the port. On the stage's
  extraction 73 endpoints of its tree into u_ahb_regs/staging read
  -68.6 ps at SS (``worst slack max -68.59`` in top-route-14's log). The
  path passes twelve buffers from the east edge, three of them added by the
  wire repair of the first ECO round (5_3_eco). The shift-mode round of
  5_4_eco_route read +296.0 ps on global-route wires, and no later round
  times that mode.
- Functional setup after the last full route: -0.4 ps at SS on the same
  extraction (u_frame_seq/have[5] to expected_tag[3]); 5_5_eco_final had
  repaired to +2.3 ps on its own extraction before that route.
- The M2 markers at u_bank6/u_sram: V2 vias on the first M3 track beside
  the macro, whose M2 end stands 15 nm from the abstract's M2 obstruction
  (18 nm needed).

The stage now runs in two sessions (flow/eco_shift.sh). The first repairs
shift-mode setup, then shift-mode hold::

   ECO SHIFT BEFORE   worst slack max -68.59, min -1.75
   [INFO RSZ-0051] Resized 19 instances: 2 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO SHIFT AFTER    worst slack max 110.63, min 5.82

The second reads the functional SDC on the same extraction, repairs setup
and hold with the earlier rounds' margins, and routes::

   ECO SHIFT FUNC BEFORE   worst slack max -0.41, min 5.82
   ECO SHIFT FUNC AFTER    worst slack max 5.32, min 5.82
   ECO SHIFT FUNC 86 nets of the SRAMs' pins lose wires beside their sides

For that route an M2 blockage 36 nm wide stands along both sides of each
SRAM (flow/tcl/keep_out.tcl), and is removed after it. The first route
stopped 70% into its first pass, as in top-route-14::

   [ERROR DRT-1231] Pin u_merge/data_in\[257\]$_DFF_P_/SE does not have access point

on net8190, a scan-enable net that no repair touched. The driver ran the
second session again with that net's wires cleared as well; detailed
routing then passed 575, 198, 188, 12 and 0 violations in 25 minutes. The
stage took 38 minutes in all. 6_final reported setup +5.24 ps and hold
+5.81 ps on the flow's extraction.

The layout (M5 to M7, ``make top-picture``): runs/horcajo_dps_route_15.png.

Sign-off
--------

``SIGNOFF OPEN horcajo_dps (not signed off): 28 passed; open: levels``.
levels is open because the lane's own sign-off (lane-route-5) is open on its
mutant row alone. Figures against make-signoff-5 (release 1.1, the RTL
before the mends):

=============================== ========================= =========================
figure                          make-signoff-5            top-route-15
=============================== ========================= =========================
setup func SS / TT / FF         +6.4 / \- / +171 ps       +6.6 / +136.3 / +183.2 ps
setup shift SS                  +6.6 ps                   +106.7 ps
hold func SS / TT / FF          +33.0 / +16.5 / +5.8 ps   +23.4 / +13.8 / +5.8 ps
hold shift SS / TT / FF         +33.0 / +16.5 / +4.9 ps   +23.4 / +13.8 / +5.8 ps
port skew hclk, core_clk (SS)   70.5 ps, \-               56.3 ps, 31.2 ps
clock slew (TT, limit 60)       41.2 ps                   35.5 ps
IR drop VDD / VSS (limit 2%)    1.94% / 1.50%             1.60% / 1.57%
router violations, DRC, LVS     0, 0 in 265 windows, pass 0, 0 in 265 windows, pass
cell area                       2,610.6 um2               2,471.8 um2
die                             625.1 x 208.7 um          625.1 x 208.4 um
wire length                     561,615 um                547,580 um
power (TT, workload)            150.7 mW                  150.6 mW
mutants, control                27 of 30, 19 of 20        27 of 30, 19 of 20
coverage lines / branches       96.3% / 95.1%             97.0% / 95.6%
gate simulation                 24 of 24                  24 of 24
=============================== ========================= =========================

The die is 0.27 um lower because the lane of lane-route-5 is; the bump
feed points follow it (make bump-sources). The DRC deck ran on 265 of the
die's 1,323 windows with no violation. Power counts the lanes at their own
bench's 12.36 mW; the top's own cells take 6.25 mW.

Own checks
----------

On this run's sign-off netlists and parasitics, and its routed netlist:

=========================== ============================================= =========================
check                       result                                        make-signoff-5
=========================== ============================================= =========================
make flat-timing            PASS; func SS setup +11.1 ps, hold +23.4 ps;  PASS; +5.6 ps, +31.1 ps,
                            FF hold +4.2 ps in both modes; shift SS       +5.8 ps (FF)
                            setup +106.7 ps
make flat-clocks            FAIL; core_clk insertion 595.2 ps (limit      FAIL; 579.8 ps, 140.1 ps
                            595), skew 159.2 ps (limit 100); rx_clk
                            146.6 to 149.2 ps, skew 23.3 to 23.5 ps
make gray-report            PASS; 137.3 ps and 51.4 ps at worst (SS),     127.4 and 40.5 ps (SS)
                            69.7 and 25.3 ps (FF)
make slvt-share             PASS; 2.89% of 227,788 cells, 1.42% of the    2.92%, 1.88%
                            top's own
make scan-shift-top         PASS; 8 of 8 chains, 44,810 scan flops        8 of 8, 44,809
make four-state-top         PASS; 7 of 7 control outputs known from       7 of 7
                            78.9 ns
make views, views-load      22 files, each loaded at SS and FF            22 files
=========================== ============================================= =========================

flat-clocks: the latest sink is the top's lockup latch scan_lockup_1 at
595.2 ps, which opens on the falling edge, against
u_lane1/u_deskew/write_pointer[4] at 416.2 ps early. The partitions'
registers span 416.2 to 533.9 ps (426.2 to 555.8 ps with their lockup
latches in make-signoff-5), the top's own registers 420.5 to 595.2 ps and
the SRAM clock pins 420.6 to 533.4 ps. The lane's own insertion fell by
10 ps in lane-route-5, so the top's balance stage lengthened the branches
to the partition pins to meet the lanes' registers with its own; the
lockup latches beside the pins moved later with them. The balance of
5_2_balance kept far tap 1 at +11.9 ps (533.6 against 521.7 ps on
global-route wires), since its delay buffer (about 24 ps) is longer than
the window (top-route-14).

Not done in this run: the tree's form, which the skew needs
(signoff/pending, flat-clocks).
