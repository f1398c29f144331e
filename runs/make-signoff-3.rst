make-signoff-3: the whole flow from a clean checkout of eb3380b
===============================================================

``make signoff`` on a fresh clone of commit eb3380b, with an empty HOME and
an empty build folder, 8 threads a stage and ``-j 4`` for each sign-off run,
alone on the machine. This is the commit whose README quotes lane-route-4 and
top-route-9, so the run shows whether the figures of top-route-9, with its
last stage 5_6_flat_eco, rebuild from committed files alone.

Layout
------

======================= ======== ================================================
step                    result   note
======================= ======== ================================================
lane layout             pass     2,366 s
top layout              pass     10,155 s
views, manifest, load   pass     every view of both levels loaded at SS and FF
======================= ======== ================================================

The lane's netlist, LEF and Liberty files have the checksums of
views/MANIFEST.rst at top-route-9, and so do the top's LEF and its three
Liberty files. The top's netlist has the same count of every standard cell
master (207,532 instances) and differs from top-route-9's only in the serial
numbers of hold buffer, slew buffer and net names that the repair rounds give.
The logs of the top's stages match those of top-route-9 line for line but
those names and two lines of the tree balance stage, whose log lists 13
buffer removals where top-route-9's lists 15 and then the same arrivals and
the same delay buffers at every tap. The last stage made the same
repairs: 4 half-way buffers and 33 delay cells, with 2 setup paths under the
10 ps margin left after the round, as in top-route-9. The GDS and SPEF files
and the SDC files' stage stamps differ in their bytes, since they carry the
date they were written and the checkout's path.

Sign-off
--------

====================== ====================================== ======================================
figure                 this run                               README of eb3380b
====================== ====================================== ======================================
dps_lane verdict       OPEN on mutants, 26 passed             OPEN on mutants (lane-route-4)
lane setup, hold       +31.3 ps, +7.2 ps                      +31.3 ps, +7.2 ps
lane cell area, power  4,299.3 um2, 7.571 mW                  4,299 um2, 7.57 mW
horcajo_dps verdict    OPEN on levels, 28 passed              OPEN on levels (top-route-9)
top setup              +0.2 ps SS, +127.5 TT, +172.3 FF       +0.2 ps, +127.5, +172.3
top hold               +29.2 ps SS, +19.8 TT, +10.8 FF        +29.2 ps, +19.8, +10.8
top port skew, slew    42.9 ps, 52.7 ps                       42.9 ps, 52.7 ps
top IR drop, power     1.92%, 112.3 mW                        1.92%, 112.3 mW
top mutants, coverage  27 of 30 (19 of 20), 96.3% and 95.1%   the same
====================== ====================================== ======================================

Every sign-off figure that the README quotes came out the same, and
runs/signoff.csv, which both runs rewrite with ``--record``, came out
unchanged. The script counts an OPEN verdict as a miss, so both sign-off
steps read FAIL in its summary: dps_lane on its mutant row, horcajo_dps on
levels, which follows from it.

Own checks
----------

=================== ======== ==========================================================
step                result   note
=================== ======== ==========================================================
scan-shift lane     pass     4 of 4 chains, 5,329 scan flops
scan-shift top      pass     8 of 8 chains, 44,809 scan flops on chains, 1,716 s
four-state          pass     lane 6 of 6, top 7 of 7 control outputs known after reset
gray-report         pass     127.4 ps and 40.5 ps at SS, 66.1 ps and 20.4 ps at FF
flat-timing         pass     setup +3.8 ps (SS), hold +5.7 ps (SS) and +5.6 ps (FF)
                             in both modes, as in top-route-9
flat-clocks         FAIL     684.3 ps and 221.5 ps at SS, as in top-route-9
slvt-share          pass     2.90% of 229,108 cells
skew-long           pass     SKEW PASS, 22,314 us simulated in 506 s, 0 words misplaced
checks on bad       9 of 9   each check failed on its bad input, as it must
inputs
=================== ======== ==========================================================

The script's summary line was "22 passed, 3 failed" (lane_signoff,
top_signoff, flat_clocks), in 5 h 39 min (13:47 to 19:26). The three are the
misses that signoff/pending lists: the lane's mutant bar, the top's levels
row that follows from it, and the core clock across the levels. Against
make-signoff-2, flat_timing has left the failed steps.

In the clean checkout, the run rewrote doc/gray_buses.rst and
views/MANIFEST.rst with its own run name and commit. The Gray bus tables came
out as in top-route-9, and the manifest differs from top-route-9's only in the
files named above (netlist, GDS, SPEF and the SDC stamps).
