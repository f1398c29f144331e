Release 1.1
===========

Release 1.1 of horcajo-dps is the design of commit 2a661fd: its RTL,
testbenches, constraints, flow, scripts and sign-off configuration. The
commits after it that add this document, the make-signoff-5 record and
that run's runs/signoff.csv and views/MANIFEST.rst change only documents
and run records. A clean checkout of 2a661fd gave, in ``make signoff``,
lane-route-4's lane again, a top identical with top-route-13, and every
figure that the README quotes from make-signoff-5; the script's own
checks were also run by hand on that checkout's files
(runs/make-signoff-5.rst).

The release is not signed off. Sign-off gives OPEN at the lane, on its
mutant row, and OPEN at the top, on its levels row, which follows from the
lane's. The own flat clock check fails on core_clk's skew. Each miss is
listed in signoff/pending with its figure and cause.

What changed since release 1.0
------------------------------

- The top's clock tree is top-route-9's (a buffered trunk to the band
  centre, a binary tree to the partition pins, taps for the top's own
  sinks, balanced at global route), and the flow now sets the route guides
  of the band tree's seven nets on the buffers' own M6 row before each
  global route, so that the router keeps them on the band
  (flow/tcl/trunk_guides.tcl, runs/top-route-13.rst).
- The lane's timing view gives setup and hold over input transition and the
  derates (runs/lane-view-1.rst), and the top's wire repairs leave hold
  cells alone.
- A repair round against flat timing at the partition pins on the routed
  top (5_6_flat_eco, runs/top-route-9.rst).
- The top's power grid has M7 straps every 5.4 um and a grid of its own
  over the table, for the lanes' power on the lane testbench.
- A last stage repairs shift-mode hold on extracted wires (5_7_eco_shift,
  runs/top-route-12.rst).
- The lane testbench, with runs for packet errors, a lost and re-locked
  lane, resets within a frame and the earliest frame syncs and flushes, is
  the lane's own bench (runs/mutants-3.rst, runs/lane-signoff-2.rst).

Runs
----

=========== ================= ==================================================
level       run               what it gives
=========== ================= ==================================================
dps_lane    lane-route-4      the partition's layout, rebuilt unchanged
dps_lane    lane-signoff-2    the partition's sign-off with the lane testbench
                              as its own bench
horcajo_dps make-signoff-5    the top's layout and sign-off, and every own
                              check, from a clean checkout of 2a661fd
both        release-bars-2    ``signoff run --release`` at both levels on the
                              databases of make-signoff-5
=========== ================= ==================================================

Figures against release 1.0
---------------------------

Top figures at SS with the 5% derate unless a corner is named; release
1.0's are top-route-7's as make-signoff-2 rebuilt them, release 1.1's
make-signoff-5's. The lane is lane-route-4 in both.

======================== ========================= =========================== ==============
figure                   release 1.0               release 1.1                 limit
======================== ========================= =========================== ==============
top setup                +10.1 ps                  +6.4 ps (func), +6.6 ps     0
                                                   (shift)
top hold, worst corner   +3.8 ps (TT)              +4.9 ps (FF, shift)         0
port skew, core_clk      59.6 ps (open)            17.6 ps                     50 ps
clock slew at TT         51.0 ps                   40.9 ps                     limit met
IR drop, top             1.92% VDD, 1.62% VSS      1.94% VDD, 1.50% VSS        2%
flat timing              setup -30.0 ps, hold      setup +5.6 ps, hold +4.9 ps 0
                         -18.3 ps (FAIL)           (pass)
core_clk insertion       685.3 ps                  579.8 ps                    595 ps
core_clk skew            224.3 ps                  140.1 ps                    100 ps
rx_clk                   145.6 to 147.6 ps, 24.9   145.5 to 146.4 ps, 24.9 to  350 ps, 80 ps
                         to 25.1 ps                25.1 ps
Gray buses               127.4 ps, 40.5 ps         127.4 ps, 40.5 ps           800 ps, 150 ps
SLVT share               2.90%                     2.92%                       28%
mutants, top             27 of 30                  27 of 30                    26
coverage, top            96.3%, 95.1%              96.3%, 95.1%                90%
mutants, lane            25 of 30                  25 of 30 (the lane          26
                                                   testbench alone)
power at TT              112.3 mW                  150.7 mW                    reported
======================== ========================= =========================== ==============

Every figure that release 1.0 met stays met, and none is worse on the
same footing. Three read worse as printed:

- Setup at SS, +6.4 ps against +10.1. Release 1.0's figure was read
  through the old lane view, whose setup at the partition pins was up to
  109 ps optimistic (runs/top-route-8.rst, runs/lane-view-1.rst); flat
  setup, which reads the pins without any view, went from -30.0 ps to
  +5.6 ps.
- The top's VDD drop, 1.94% against 1.92%. Release 1.0's was read with
  the lanes at 7.57 mW, on the top's workload; the lanes now count at
  their own bench's 12.36 mW. At that lane power the grid of release 1.0
  read 2.10% (runs/top-route-11.rst).
- Power, 150.7 mW against 112.3 mW. The lanes' new bench accounts for
  8 x 4.79 = 38.3 mW; the top's own cells draw 6.26 mW against 6.25 mW
  in top-route-9.

Paths through the SRAMs rest on their typical-only views and are
estimates.

Hand-off
--------

``make views`` writes GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF
and the SDC of each mode for both levels into build/views, and
views/MANIFEST.rst lists them with their checksums. doc/integration.rst
gives the outline, pins, power feed, clock entry, port budgets, resets and
scan protocol for placing the slice, and the open items below.

Open items
----------

=============== ========================================== ==================== ==============
check           item                                       figure               limit
=============== ========================================== ==================== ==============
levels (top)    the lane's sign-off, open on mutants       \-                   PASS
mutants (lane)  dps_lane's mutants caught                  25 of 30             26
flat-clocks     core_clk skew, both levels                 140.1 ps             100 ps
=============== ========================================== ==================== ==============

Under the release bars (runs/release-bars-2.rst) each level fails: the
lane on its mutants, the top on levels, and on record, which compared
with the figures of top-route-9 that the checkout's runs/signoff.csv
still held. The skew's causes and the next form of the tree are in
runs/skew-split-1.rst and doc/plan.rst.
