lane-signoff-2: lane-route-4 signed off again with the lane testbench as its own bench
======================================================================================

The lane's own bench is now the lane testbench (mutants-3), so dps_lane's
sign-off was run again on the databases of lane-route-4, unchanged, at
commits c4dc40d and f729b4e (the same lane files): first the full run with the figures recorded
(``signoff run signoff/dps_lane.toml --record -j 4``), then the release bars
(``signoff run signoff/dps_lane.toml --release -j 4``), which count the own
bench alone.

=========================== ======================= ===========================
figure                      full run                release bars
=========================== ======================= ===========================
verdict                     SIGNOFF OPEN, 26        SIGNOFF FAIL, 27 passed,
                            passed, open: mutants   failed: mutants
mutants                     25 of 30 (83.3%),       the same, by the lane
                            control 18 of 20        testbench alone
coverage                    97.4% lines, 96.7%      the same
                            branches
gate simulation             24 of 24                24 of 24
setup, hold                 +31.3 ps (SS), +7.2 ps  the same
                            (FF)
power                       12.36 mW on test=random the same
                            at TT
IR drop                     0.41% (limit 1%)        the same
=========================== ======================= ===========================

Every figure of lane-route-4 came out the same but power and the IR drop
that follows it. The power check takes its activity from the first run of
the own bench, which is now the lane testbench's random run (12.36 mW at
TT). Before, it was the top-level testbench's workload at lane 0
(7.57 mW). The random run keeps every accumulator and the solver busier than
the workload does, so the new figure is the higher one. The static drop rose
from 0.38% to 0.41%, under the 1% of the lane's limits.

At a release the mutant bar is the only miss, as in the full run: 25 of 30
is 83.3% against 85%. The survivors and the inputs tried against them are in
mutants-3.
