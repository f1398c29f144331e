release-bars-1: both levels under the release bars
==================================================

``signoff run --release`` applies the release bars: nothing may be open, and
the mutant and coverage bars count each design's own bench alone. It was run
once at each level on the databases of record, the lane first.

- dps_lane: lane-route-4's databases at commit f729b4e, whose lane files are
  those of the lane testbench as the lane's own bench
  (``signoff run signoff/dps_lane.toml --release -j 4``, lane-signoff-2).
- horcajo_dps: top-route-9's databases as rebuilt by make-signoff-3, in that
  clean checkout of commit eb3380b (``signoff run signoff/horcajo_dps.toml
  --release -j 6``), with that checkout's own lane sign-off beside them.

=================== =============================== ===============================
figure              dps_lane                        horcajo_dps
=================== =============================== ===============================
verdict             SIGNOFF FAIL, 27 passed         SIGNOFF FAIL, 29 passed
failed              mutants                         levels
mutants, own bench  25 of 30 (83.3%, bar 85%),      27 of 30 (90%), control 19 of
                    control 18 of 20 (90%)          20 (95%)
coverage, own bench 97.4% lines, 96.7% branches     96.3% lines, 95.1% branches
setup at SS         +31.3 ps                        +0.2 ps
IR drop             0.41%                           1.92% VDD, 1.50% VSS
port skew           \-                              42.9 ps at worst (scan_clk in
                                                    shift), 29.3 ps (core_clk)
clock slew at TT    \-                              52.7 ps
=================== =============================== ===============================

Each level misses one bar. The lane's own bench catches 25 of 30 mutants
against the 26 that 85% asks for, and the five survivors need states that
no input within the interface rules reaches (mutants-3). The top's levels
check fails because the lane's sign-off is open on that row. Every other
check passed at both levels.

The top's run used its clean checkout's lane sign-off, which still had the
top-level testbench as the lane's own bench. The lane's figures above are
those of lane-signoff-2, with the lane testbench. The top's figures rest on
the typical-only SRAM views and are estimates where paths cross an SRAM.

Not run: the release bars on a top built by this flow, which has not been
taken through sign-off yet (top-route-10).
