Runs
====

Every figure is at SS (0.63 V, 100 C) with the 5% derate, the specification's
uncertainties and the scan flops in, and hold is at the worst corner. Clocks are
ideal before the clock tree, and every figure is an estimate until routing.
In lane-signoff-1, lane-route-2, top-signoff-1 and every later run the
figures are sign-off's,
and a hold figure marked sh. is shift mode. top-route-1 gives the tree stage's timing and the
overflow of its two global routes. Top figures also rest on
the lane's timing view written from its placed database and on the
typical-only SRAM views. DRC 0 s. is sign-off's deck on a sample of windows
(265 of 1,323 at the top).
top-route-8 gives the flow's final report and the router's violations,
since sign-off was not run on it.

============== ============== ================ ========= ======== ========= ========== ===== =====================
run            level          stage reached    WNS (ps)  TNS (ps) hold (ps) overflow   DRC   area
============== ============== ================ ========= ======== ========= ========== ===== =====================
lane-place-1   dps_lane       detailed place   +189      0        +38       not routed \-    3,963 um2 cells, 58.1%
top-place-1    horcajo_dps    detailed place   +3.6      0        +38       not routed \-    70,711 um2 incl. macros, 55%
lane-cts-1     dps_lane       clock tree       +174      0        +15       not routed \-    4,311 um2 cells, 63%
lane-route-1   dps_lane       GDS              +69.5     0        +2.0      0          0     4,465 um2 cells, 65%
lane-signoff-1 dps_lane       sign-off (OPEN)  +65.7     0        -369 sh.  0          0     4,433 um2 cells, 65.2%
top-route-1    horcajo_dps    global route     -31       -31      +5.0      280; 0     \-    71,471 um2 with macros
top-route-2    horcajo_dps    global route     0.00      0        +4.9      0          \-    no AHB tree
lane-route-2   dps_lane       sign-off (FAIL)  +3.6      0        -0.12 sh. 0          0     4,788 um2 cells, 70%
top-route-3    horcajo_dps    detailed route   -11.4     \-       -5.0      0          39    stopped, M5 rect only
top-signoff-1  horcajo_dps    sign-off (FAIL)  -24.5     -43.7    -279 sh.  0          0 s.  71,464 um2 with macros
lane-route-3   dps_lane       sign-off (FAIL)  +4.6      0        +0.7 sh.  0          0     4,786 um2 cells, 70%
top-route-4    horcajo_dps    sign-off (FAIL)  -15.6     -19.5    -1.2 sh.  0          8 s.  \-
lane-route-4   dps_lane       sign-off (OPEN)  +31.3     0        +7.2      0          0     4,299 um2 cells, 63%
top-route-5    horcajo_dps    sign-off (FAIL)  +8.6      0        +3.6      0          \-    71,271 um2 with macros
top-route-6    horcajo_dps    sign-off (FAIL)  +1.6      0        -2.1      0          0 s.  71,320 um2 with macros
top-route-7    horcajo_dps    sign-off (OPEN)  +10.1     0        +3.8      0          0 s.  71,336 um2 with macros
top-route-8    horcajo_dps    routed (FAIL)    -127.0    -1,594   +12.4     0          0     71,635 um2 with macros
top-route-9    horcajo_dps    sign-off (OPEN)  +0.2      0        +10.8     0          0 s.  71,338 um2 with macros
top-route-10   horcajo_dps    sign-off (FAIL)  -6.3      -6.3     -18.2     0          0 s.  2,650 um2 cells, trial
top-route-11   horcajo_dps    sign-off (FAIL)  -27.6     -225.4   -17.1 sh. 0          0 s.  2,675 um2 cells, trial
make-signoff-4 horcajo_dps    sign-off (FAIL)  +4.3      0        -51.9 sh. 0          0 s.  2,637 um2 cells
top-route-12   horcajo_dps    sign-off (FAIL)  +4.3      0        +6.4 sh.  0          0 s.  2,642 um2 cells
top-route-13   horcajo_dps    sign-off (FAIL)  +6.4      0        +4.9 sh.  0          0 s.  2,611 um2 cells
make-signoff-5 horcajo_dps    sign-off (OPEN)  +6.4      0        +4.9 sh.  0          0 s.  2,611 um2 cells
lane-route-5   dps_lane       sign-off (OPEN)  +32.8     0        +4.2      0          0 s.  4,283 um2 cells, 63.2%
top-route-14   horcajo_dps    5_7_eco_shift    +2.3      \-       +5.0      0          4     stopped, DRT-1231
top-route-15   horcajo_dps    sign-off (OPEN)  +6.6      0        +5.8      0          0 s.  2,472 um2 cells
top-route-16   horcajo_dps    sign-off (OPEN)  +13.9     0        +6.0      0          0 s.  2,479 um2 cells
============== ============== ================ ========= ======== ========= ========== ===== =====================

Records:

- lane-place-1.rst: first synthesis and placement of dps_lane
- top-place-1.rst: first synthesis and placement of horcajo_dps
- mutants-1.rst: first mutant runs at both levels
- lane-cts-1.rst: first clock tree of dps_lane
- assertions-1.rst: the design's own assertions seen to fire
- lane-route-1.rst: the lane routed to GDS, repairs at SS and FF
- lane-signoff-1.rst: the lane's first full sign-off runs
- top-route-1.rst: the top's clock trunk and its first global routes
- top-route-2.rst: the AHB tree that the tree builder leaves unbuilt
- lane-route-2.rst: the lane with shift-mode hold repair and port buffers, and its sign-off
- top-route-3.rst: the AHB tree built, and the top's first detailed route
- top-signoff-1.rst: the top routed to GDS, its first full sign-off and the own checks
- lane-route-3.rst: the lane without shift hold checks into the synchronizers' first stages
- lane-hold-1.rst: why the lane took 5,710 hold buffers (a study, nothing built)
- mutants-2.rst: the lane's surviving mutants against the interface rules
- skew-long-1.rst: the skew bench over 2,048 subframes
- top-route-4.rst: the top's trunk, shift hold and electrical misses at their causes; its netlist gave two drivers to the scan outputs
- lane-route-4.rst: the lane with the hold-buffer causes removed, open on mutants alone
- top-route-5.rst: the ECO stages tried on the lane of lane-route-3
- top-route-6.rst: the top on lane-route-4 with the ECO stages
- top-route-7.rst: lockups on the top's tree, chains ending on core registers, far taps and the final ECO round
- make-signoff-1.rst: make signoff from a clean checkout of 5baa242, which rebuilt lane-route-4 and top-route-6 figure for figure
- top-route-8.rst: why the lane's timing view reads the partition pins better than flat timing, and a rebuild with the fixes that missed setup, not adopted
- make-signoff-2.rst: make signoff from a clean checkout of e886a72 (release 1.0), which rebuilt lane-route-4 and top-route-7 figure for figure
- top-route-9.rst: a last repair round against flat timing at the partition pins, and the clock slew fix that splits a leaf buffer; flat timing passes
- make-signoff-3.rst: make signoff from a clean checkout of eb3380b, which rebuilt lane-route-4 and top-route-9 figure for figure
- lane-view-1.rst: the lane's timing view over transition with its derates and early output arcs, read against flat timing on top-route-9 (no rebuild)
- release-bars-1.rst: both levels under the release bars, on the databases of record
- lane-signoff-2.rst: lane-route-4 signed off again with the lane testbench as its own bench, and the lane's release bars
- top-route-10.rst: the inverter tree with region taps, trials at detailed routing and the full flow on the new lane view
- mutants-3.rst: the lane's survivors against error and mode-change inputs, and the lane testbench as the lane's own bench
- top-route-11.rst: the band tree on lines above the banks, the third form and the first layout through the ECO rounds, and a power grid for the lanes' new power
- make-signoff-4.rst: make signoff from a clean checkout of bf916f3 (top-route-9's tree with the lane's new view and the new grid): shift hold missed, and core_clk worse than top-route-9 where the global router moved the band tree off the band (corrected in top-route-13)
- top-route-12.rst: a last stage that repairs shift-mode hold on the routed top, on make-signoff-4's databases
- lane-tree-1.rst: the lane's core_clk tree measured, and a faster clock gate with tighter gate clusters routed (a study, nothing built)
- top-route-13.rst: the band tree's route guides set by the flow; core_clk insertion 579.8 ps (met) and skew 140.1 ps, every sign-off check passing but record and levels
- skew-split-1.rst: top-route-13's flat core_clk skew split by sink group; the lanes' lockup latches and the falling edge's lag in the buffer tree (a study, nothing built)
- make-signoff-5.rst: make signoff from a clean checkout of 2a661fd, whose top came out identical with top-route-13; the layout of release 1.1
- release-bars-2.rst: both levels under the release bars, on make-signoff-5's databases
- bench-cases-1.rst: three faults in the RTL, a failing case for each before its mend and the benches after it
- lane-route-5.rst: dps_lane with the mended RTL, from an empty build folder, and its sign-off
- top-route-14.rst: horcajo_dps with the mended RTL, the clock balance's stepping fixed, stopped in the last ECO stage with four M2 markers at an SRAM edge
- top-route-15.rst: top-route-14 finished by a new last stage (shift-mode setup, functional slack, an M2 keep-out beside the SRAMs for its route), and its sign-off: open on levels alone
- top-route-16.rst: the top's lockup latches on taps of their own (5_8_eco_clock), the trunk's nets kept on the clock layers (5_9_trunk_route), and its sign-off: core_clk insertion 550.4 ps (met), skew 116.6 ps
- counter-flood-1.rst: the event counters taken through 0x8000 and into saturation by the errors run, and the bench's planted fault
