lane-route-3: dps_lane with the synchronizers' first stages out of the shift hold repair
========================================================================================

``make lane-final lane-abstract`` at commit 7c95fdb on a clean build folder,
8 threads, then ``signoff run signoff/dps_lane.toml --record -j 4``
(runs/signoff.csv) and ``make gray-report-lane`` on that run's netlist and
parasitics. The top of top-signoff-1 still rests on the lane of lane-route-2;
this lane is the one that the committed flow builds.

The cause it mends: in shift mode the shift clock reaches both sides of the
elastic buffer, the rx side about 370 ps after the core side, so the
shift-mode hold repair of lane-route-2 put hold buffers on the read pointer's
way from the core registers to the rx synchronizers::

   SS     u_elastic/read_pointer_gray      4     760.3     501.6     258.7       291.2

The synchronizers' first stages are on no chain and feed only their second
stages, which load their scan inputs in shift mode, so the shift SDC now
drops the hold check into their D pins (a false path with that proof beside
it) and keeps setup.

Layout: shift-mode repair from -366.2 ps to +19.9 ps with 2,931 hold buffers
(placement RC), 4,821 um2 and 70% after it; detailed routing with no
violation.

``SIGNOFF FAIL dps_lane`` with 24 checks passed; slack failed only because
its pending row (lane-route-2's shift hold endpoint) no longer failed, and
the row is removed, which leaves the lane open on mutants alone (25 of 30).

=============================== ============== ==============
figure                          lane-route-2   this run
=============================== ============== ==============
setup WNS func SS / FF          +3.6 / +142 ps +4.6 / +142 ps
hold WNS func SS / FF           +25.4 / +6.7   +24.6 / +6.3 ps
hold WNS shift SS / FF          +2.8 / -0.12   +2.2 / +0.7 ps
core_clk / rx_clk mean (SS)     204.9 / 135.7  204.5 / 135.5 ps
read pointer delay, skew (SS)   760.3, 258.7   127.3, 39.1 ps
write pointer delay, skew (SS)  124.1, 38.1    124.2, 37.1 ps
read pointer delay, skew (FF)   351.8, 106.7   65.8, 19.7 ps
cell area                       4,788 um2      4,786 um2
power                           7.20 mW        7.20 mW
IR drop                         0.35%          0.36%
clock slew TT (limit 60 ps)     26.4 ps        26.6 ps
=============================== ============== ==============

The Gray bus report passes on this lane (limits 800 ps and 150 ps).
