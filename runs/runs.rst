Runs
====

Every figure is at SS (0.63 V, 100 C) with the 5% derate, the specification's
uncertainties and the scan flops in. Clocks are ideal before the clock tree, and
every figure is an estimate until routing. Top figures also rest on
the lane's timing view written from its placed database and on the
typical-only SRAM views.

============== ============== ================ ========= ======== ========= ========== ===== =====================
run            level          stage reached    WNS (ps)  TNS (ps) hold (ps) overflow   DRC   area
============== ============== ================ ========= ======== ========= ========== ===== =====================
lane-place-1   dps_lane       detailed place   +189      0        +38       not routed \-    3,963 um2 cells, 58.1%
top-place-1    horcajo_dps    detailed place   +3.6      0        +38       not routed \-    70,711 um2 incl. macros, 55%
lane-cts-1     dps_lane       clock tree       +174      0        +15       not routed \-    4,311 um2 cells, 63%
============== ============== ================ ========= ======== ========= ========== ===== =====================

Records:

- lane-place-1.rst: first synthesis and placement of dps_lane
- top-place-1.rst: first synthesis and placement of horcajo_dps
- mutants-1.rst: first mutant runs at both levels
- lane-cts-1.rst: first clock tree of dps_lane
- assertions-1.rst: the design's own assertions seen to fire
