lane-route-4: dps_lane with the hold-buffer causes removed
==========================================================

``make lane-abstract`` at commit 6c04ad1 on an empty build folder, 8 threads,
then ``signoff run signoff/dps_lane.toml --record -j 2`` (runs/signoff.csv).
The study of lane-hold-1 found why lane-route-3 took 5,710 hold buffers, and
this run builds three of its fixes into the flow:

- the stitch keeps the flops of one clock net together (a gated row behind a
  clock gate, or the free registers), the groups in serpentine order of
  their centres, so that few scan links cross between the gated rows'
  branches and the free leaves;
- the shift-mode hold repair frees scan_en, which the clock gates' model
  otherwise turns into a falling-edge-only clock on the gated rows, so those
  scan links are repaired where they are timed;
- the shift-mode hold margin is the functional 10 ps, since at 20 ps every
  link within one leaf (about 16 ps of slack at FF) took a buffer.

The tree also moved from LVT to SLVT buffers (BUFx16f root, BUFx12f, BUFx8,
BUFx4), for the flat insertion limit across both levels. The rx mux padding
and the shift input minimum of lane-hold-1 are not changed.

Repairs in the flow's logs::

   lane-route-3  4_cts        [INFO RSZ-0032] Inserted 2779 hold buffers.
   lane-route-3  4_hold_shift [INFO RSZ-0032] Inserted 2931 hold buffers.
   lane-route-4  4_cts        [INFO RSZ-0032] Inserted 248 hold buffers.
   lane-route-4  4_hold_shift [INFO RSZ-0032] Inserted 617 hold buffers.
   lane-route-4  5_1_grt      [INFO RSZ-0032] Inserted 63 hold buffers.

The scan chains stay at 1,332 to 1,333 flops with two lockup latches.
Detailed routing ended with no violation.

``SIGNOFF OPEN dps_lane`` with 26 checks passed and mutants open alone
(25 of 30 against 26, the same five survivors as before).

=============================== ============== ==============
figure                          lane-route-3   this run
=============================== ============== ==============
hold buffers in the netlist     5,637          928
utilization after routing       70%            63%
cell area                       4,786 um2      4,299 um2
setup WNS func SS / FF          +4.6 / +142 ps +31.3 / +154 ps
hold WNS func SS / FF           +24.6 / +6.3   +31.1 / +7.2 ps
hold WNS shift SS / FF          +2.2 / +0.7    +17.5 / +7.2 ps
core_clk mean insertion (SS)    204.5 ps       188.3 ps
rx_clk mean insertion (SS)      135.5 ps       118.6 ps
core_clk port skew (SS)         \-             10.9 ps (limit 50)
clock slew TT (limit 60 ps)     26.6 ps        24.0 ps
wire length                     142,332 um     137,679 um
power (workload, TT)            7.20 mW        7.57 mW
IR drop VSS / VDD               0.36%          0.38% / 0.33%
=============================== ============== ==============

Power rose by 5% with the SLVT tree, whose leakage is higher. The lane's own
registers reach core_clk between 192 and 212 ps at SS on placement
estimates after the tree (the gated rows 192 to 207, the free registers 197
to 212), so the lane adds about 20 ps of spread to the flat skew.

Not done: the rx mux's padding in shift mode and the shift input minimum
(lane-hold-1's last row) are left. lane-hold-1 put most of the shift buffers
that remain after grouping on those paths; the 617 of this run were not
traced.
