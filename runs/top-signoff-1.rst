top-signoff-1: the top routed to GDS, and its first full sign-off
=================================================================

``make top-final bump-sources`` at commit 1ee0aa6 (RTL of 50f905d), 8
threads, on the lane of lane-route-2, then ``signoff run
signoff/horcajo_dps.toml --record -j 4`` with the configuration of that
commit plus the bump feed points. The own checks ran on the sign-off run's
netlists and parasitics (both levels flat).

Layout
------

- Tree stage: the AHB tap at (316.7, 165.4) um with 707 sinks, no clone.
  Partition pins at 401.9 ps and partition registers at 606.8 ps by placement
  RC, already over the 595 ps limit: with single width on M5 the estimate of
  the trunk's wires is slower than with the double width of top-route-2
  (333 ps). Shift-mode repair: -346.6 ps to +19.9 ps with 4,004 hold buffers.
- Global route: no overflow (M6 the fullest at 19.6%), setup -19.1 ps and
  hold +5.0 ps after the repairs.
- Detailed route: 0 violations after 33:49 minutes. The trunk rule of double
  width on M6 and M7 only cleared the 39 M5 markers of top-route-3.
- 71,464 um2 with macros, 55%. Bump feed points: 27 bumps at 69.57 um,
  37 VDD and 36 VSS points on the M9 straps under the pads.

Sign-off
--------

``SIGNOFF FAIL horcajo_dps`` after 69 minutes, 20 checks passed: lock,
design, size, placement, grid, parasitics, corners, exceptions, sdc, lvs,
bench, coverage, power (109.6 mW, 103.1 mW of it in the partitions and
SRAMs), routing, macros, ir (1.90% on VDD, 13.3 mV, and 1.44% on VSS, worst
at the coefficient table, limit 2%), gatesim (24 of 24, the assertion fix
holds at the top), mutants, goals and drc (pass on the 265 of 1,323 windows
that the deck ran; 212,384 markers in 19 rules that stock blocks break too
are not judged). Failed, each with its figure in signoff/pending:

- structure: 11 constant outputs (result bits 63 to 53) and 8 unread AHB
  inputs not listed. Listed after the run; a run of structure and crossings
  alone then passed structure.
- crossings: 910 unlisted. After the entries for the handshakes, the reset
  synchronizers, the held data and the scan lockups, 376 remain: hresetn into
  the AHB register file, which resets on the port itself.
- electrical: 140 pins over the 320 ps slew limit at SS, worst 456 ps on the
  loads of one BUFx10 in the coefficient access path; scan_clk meets the clock
  muxes without a port buffer.
- slack: func setup -24.5 ps at SS (2 endpoints, the coefficient handshake's
  data into u_coef); shift hold -279 ps at SS on 348 endpoints, hclk registers
  into core registers, whose trees reach them at about 270 and 600 ps; one
  output hold of -3.9 ps in shift mode.
- equiv and rtl: 32 partition scan inputs rewired by the chains.
- clocks: the core reset synchronizer, a port register, 90 ps after the mean;
  84 ps clock slew at the lockup latches beside the partition pins.
- constrained: two scan paths from core_clk to hclk registers read as
  unbounded.
- levels: the lane's own sign-off run ended FAIL, on two pending rows that no
  longer failed.

Own checks
----------

=========================== ============================================ =======
check                       result                                        verdict
=========================== ============================================ =======
scan-shift-top              8 of 8 chains, 44,809 scan flops              PASS
four-state-top              7 of 7 control outputs known after reset      PASS
slvt-share                  0.54% SLVT over 268,669 cells                 PASS
flat-timing                 func SS setup -24.5 ps, func hold +23.7 SS /  FAIL
                            +2.3 FF, shift hold -279.0 SS / -250.6 FF
flat-clocks                 core_clk insertion 802.7 ps, skew 377.3 ps;   FAIL
                            rx_clk 166-168 ps, skew 24.6-24.8 ps
gray-report                 read pointer skew 258.7 ps at SS in every     FAIL
                            lane (the lane of lane-route-2)
=========================== ============================================ =======

The flat clock figures are the main finding. On routed wires the partitions'
registers reach 676 to 763 ps and the top's up to 803 ps, against the
estimate's 607 and 615 ps; lanes 4 to 7 are 55 to 75 ps later than lanes 0
to 3. The trunk was balanced on placement estimates of M5 wire, while the
router may take the trunk's nets anywhere on M4 to M7, with single width
below M6 (the layers the trunk took were not read in this run). The
next pass judges the trunk on global-route parasitics, and keeps it on M6 and
M7 where the plan puts it.
