release-bars-2: both levels under the release bars, on make-signoff-5
======================================================================

``signoff run --release`` applies the release bars: nothing may be open, and
the mutant and coverage bars count each design's own bench alone. It was run
once at each level on the databases of make-signoff-5, in that clean
checkout of commit 2a661fd, each into a folder of its own (``--out``), the
lane while the top was being laid out and the top beside that checkout's
own sign-off runs, with the checkout's lane sign-off beside it.

- dps_lane: ``signoff run signoff/dps_lane.toml --release -j 4`` on the
  lane's databases, whose netlist and views have the checksums of
  lane-route-4's.
- horcajo_dps: ``signoff run signoff/horcajo_dps.toml --release -j 6`` on
  the top's databases.

=================== =============================== ===============================
figure              dps_lane                        horcajo_dps
=================== =============================== ===============================
verdict             SIGNOFF FAIL, 27 passed         SIGNOFF FAIL, 28 passed
failed              mutants                         levels, record
mutants, own bench  25 of 30 (83.3%, bar 85%),      27 of 30 (90%), control 19 of
                    control 18 of 20 (90%)          20 (95%)
coverage, own bench 97.4% lines, 96.7% branches     96.3% lines, 95.1% branches
setup at SS         +31.3 ps                        +6.4 ps
hold, worst corner  +7.2 ps                         +4.9 ps (FF, shift)
IR drop             0.41%                           1.94% VDD, 1.50% VSS
port skew           \-                              70.5 ps (hclk, limit 200)
clock slew at TT    24.0 ps                         40.9 ps
time                16 min 48 s                     47 min 16 s
=================== =============================== ===============================

The lane's own bench catches 25 of 30 mutants against the 26 that 85% asks
for, and the five survivors need states that no input within the
interface rules reaches (runs/mutants-3.rst). The top's levels check fails because the lane's sign-off
is open on that row. Its record check compared with the checkout's
runs/signoff.csv, which still held top-route-9's figures, and failed on
cell area (2,610.6 against 2,450.8 um2), power (150.67 against 112.31 mW)
and wire length (561,615 against 547,854 um); the checkout's own sign-off
run with ``--record`` in the same ``make signoff`` then wrote this layout's
figures into that file, and the repository takes them over. The release
run was not repeated after that, so record stands here as failed. Every
other check passed at both levels, DRC on 265 of the top's 1,323 windows.

The top's figures rest on the typical-only SRAM views and are estimates
where paths cross an SRAM.
