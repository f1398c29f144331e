make-signoff-2: the whole flow from a clean checkout of release 1.0
===================================================================

``make signoff`` on a fresh clone of commit e886a72, with an empty HOME and
an empty build folder, 8 threads a stage and ``-j 4`` for each sign-off run.
This is the commit whose README quotes lane-route-4 and top-route-7, so the
run shows whether those figures rebuild from committed files alone. It
shared the machine with the builds of top-route-8 at a lower priority.

Layout
------

======================= ======== ================================================
step                    result   note
======================= ======== ================================================
lane layout             pass     2,797 s
top layout              pass     8,830 s
views, manifest, load   pass     every view of both levels loaded at SS and FF
======================= ======== ================================================

The LEFs, the Liberty files, the SDC files and the lane's netlist have the
checksums of views/MANIFEST.rst at top-route-7 (the SDC files' stage stamps
differ, since they hash the checkout's path). The top's netlist has the same
count of every standard cell master (207,488 instances) and differs only in the
serial numbers of buffer and net names that the ECO rounds give. Every
figure that the top's stages print (slack after each stage, hold buffers,
the taps' delay buffers, the cells of each ECO round) came out as in
top-route-7. The GDS and SPEF files differ in their bytes, since both carry
the date they were written.

Sign-off
--------

====================== ====================================== ======================================
figure                 this run                               README of e886a72
====================== ====================================== ======================================
dps_lane verdict       OPEN on mutants, 26 passed             OPEN on mutants (lane-route-4)
lane setup, hold       +31.3 ps, +7.2 ps                      +31.3 ps, +7.2 ps
lane cell area, power  4,299.3 um2, 7.571 mW                  4,299 um2, 7.57 mW
horcajo_dps verdict    OPEN on clocks and levels, 27 passed   the same two rows (top-route-7)
top setup, hold        +10.1 ps (SS), +3.8 ps (TT)            +10.1 ps, +3.8 ps
top port skew          59.6 ps at SS, 52.5 ps at TT           59.6 ps, 52.5 ps
top power              112.3 mW                               112.3 mW
====================== ====================================== ======================================

Every sign-off figure that the README quotes came out the same. The script
counts an OPEN verdict as a miss, so both sign-off steps read FAIL in its
summary.

Own checks
----------

=================== ======== ==========================================================
step                result   note
=================== ======== ==========================================================
scan-shift lane     pass     4 of 4 chains
scan-shift top      pass     8 of 8 chains, 44,809 scan flops on chains, 1,464 s
four-state          pass     both levels, 7 of 7 control outputs known at the top
gray-report         pass     127.4 ps and 40.5 ps at SS, 66.1 ps and 20.4 ps at FF
flat-timing         FAIL     setup -30.0 ps, hold -18.3 ps (SS), hold -6.7 ps func and
                             -10.5 ps shift (FF), as in top-route-7
flat-clocks         FAIL     685.3 ps and 224.3 ps, as in top-route-7
slvt-share          pass     2.90% of 229,077 cells
skew-long           pass     SKEW PASS, 22,314 us simulated in 496 s
checks on bad       9 of 9   each check failed on its bad input, as it must
inputs
=================== ======== ==========================================================

The script's summary line was "21 passed, 4 failed" (lane_signoff,
top_signoff, flat_timing, flat_clocks), in 5 h 28 min. The four are the
misses that signoff/pending lists.

While sign-off of the top ran, the own checks were also run by hand on the
same checkout's files into a separate build folder, so that their results
would be known before the session ended. They gave the figures above, and
the script's own runs of them then came out the same. In the clean
checkout, the run rewrote doc/gray_buses.rst and views/MANIFEST.rst with
its own run name and commit, and runs/signoff.csv came out unchanged.
