make-signoff-1: the whole flow from a clean checkout
====================================================

``make signoff`` on a fresh clone of commit 5baa242, with an empty HOME and
an empty build folder, 8 threads a stage and ``-j 4`` for each sign-off run.
This is the commit whose README quotes lane-route-4 and top-route-6, so the
run shows whether those figures rebuild from committed files alone. It
shared the machine with the build of top-route-7 at a lower priority, so
its times are long.

Layout
------

======================= ======== ================================================
step                    result   note
======================= ======== ================================================
lane layout             pass     2,756 s
top layout              pass     6,357 s
views, manifest, load   pass     every view of both levels loaded at SS and FF
======================= ======== ================================================

The views' netlists, LEFs and Liberty files have the checksums of those in
views/MANIFEST.rst at top-route-6. The GDS and SPEF files differ in their
bytes, since both carry the date they were written.

Sign-off
--------

====================== ====================================== ======================================
figure                 this run                               README of 5baa242
====================== ====================================== ======================================
dps_lane verdict       OPEN on mutants, 26 passed             OPEN on mutants (lane-route-4)
lane setup, hold       +31.3 ps, +7.2 ps                      +31.3 ps, +7.2 ps
lane cell area, power  4,299.3 um2, 7.571 mW                  4,299 um2, 7.57 mW
horcajo_dps verdict    OPEN: slack, clocks, electrical,       the same four rows (top-route-6)
                       levels; 25 passed
top setup, hold        +1.6 ps (SS), -2.08 ps (FF)            +1.6 ps, -2.1 ps
top slew               345.4 ps and 323.6 ps                  345 ps and 324 ps
top port skew          54.8 ps at SS                          55 ps
top power              112.3 mW                               112.3 mW
====================== ====================================== ======================================

Every sign-off figure of the two runs that the README quotes came out the
same. The script counts an OPEN verdict as a miss, so both sign-off steps
read FAIL in its summary.

Own checks
----------

=================== ======== ==========================================================
step                result   note
=================== ======== ==========================================================
scan-shift lane     pass     4 of 4 chains
scan-shift top      pass     8 of 8 chains, 2,191 s
four-state          pass     both levels
gray-report         pass
flat-timing         FAIL     func FF hold -4.9 ps, shift hold -264.6 ps (SS) and
                             -187.7 ps (FF), as in top-route-6
flat-clocks         FAIL     672.2 ps and 320.8 ps, as in top-route-6
slvt-share          pass
skew-long           pass     SKEW PASS, 22,314 us simulated in 721 s
checks on bad       7 of 9   scan-shift-bad and flat-clocks-bad failed before
inputs                       their checks ran (below); the other seven checks
                             failed on their bad inputs, as they must
=================== ======== ==========================================================

The script's summary line was "19 passed, 6 failed" (lane_signoff,
top_signoff, flat_timing, flat_clocks, scan-shift_bad, flat-clocks_bad), in
5 h 37 min.

Two checks on bad inputs could not build their bad input, and a check that
cannot run counts as failed.

- scan-shift-bad: the top's cross and bypass faults looked for chains that
  start on the top's own flops, but since the partitions' chain ports were
  connected in the RTL (3ae62c7) each top chain starts inside a partition
  ("fault: chains 0 and 1 do not start on flops of this module"). The faults
  now take the module's first own flops on each chain (commit e11bef9). On
  this run's netlists the lane's three faulty netlists come out byte for
  byte as before, and the top's cross and bypass faults make the check fail
  with "chain 0: trace FAIL, reaches scan_in[1]" and "135 scan flops on no
  chain".
- flat-clocks-bad: sign-off's SPEF names its nets through a name map, so the
  fault script found no net to load. It now reads the map and adds the load
  in the file's unit (commit 73817bd). On this run's lane it puts 300 fF on
  clknet_leaf_16_rx_domain_clk, and flat-clocks fails with "SS rx_clk skew
  147.3 ps".

Both fixes were run by hand on this run's files, not in a second
``make signoff``.
