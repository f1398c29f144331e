lane-place-1: first synthesis and placement of dps_lane
=======================================================

Commit 1e53864, ``make NUM_CORES=8 lane-place lane-check``, 8 threads.

Synthesis gave 25,216 cells (3,579 um2, 43.5% of it sequential) with
NUM_MULTIPLIERS = 3. The solver alone is half of the area (1,790 um2), and the
deskew FIFO is the next largest unit (1,005 um2). Three multipliers is the
smallest count that keeps one pixel per 8-cycle slot, so it is also the count
nearest to the planned 21,000 cells. We resized the partition from the
measured area after the scan swap (3,963 um2 at 58%), which gave 69.12 x
100.44 um.

After the swap to SDFHx1 and stitching into four chains with two lockup
latches between the core and rx trees, placement closed with margin:

::

   worst slack max 189.35
   worst slack min 38.17
   tns max 0.00
   Design area 3963 um^2 58% utilization.

The worst setup endpoint is the scan_out[0] port (slack 189 ps), and the worst
register-to-register path ends in the solver's row-2 accumulator (arrival
688.5 ps against 941.3 ps required). With SLVT allowed in synthesis 27.8% of
the cells came out SLVT, too near the 28% limit, so synthesis maps to LVT and
RVT only (12,700 RVT, 11,433 LVT, no SLVT).

``signoff run signoff/dps_lane.toml --early`` on the placed database passed
lock, placement (taps), constrained, exceptions and sdc. The floorplan check
passed and failed as it must on a copy with lane_data[0] moved to the north
edge (``FAIL 1 pins off their edge``).

Not run: clock tree, hold repair, routing, extraction, the fast corner, IR
drop.

.. image:: dps_lane_place.png

The place stage now stops on an unconstrained endpoint or an open supply pin,
after check_placement. With the output delays taken out of a copy of the
lane's SDC it stopped as it must (``Error: place.tcl, 46 CHECK unconstrained
endpoints``, exit 1). A constraint that matches nothing is caught by
``signoff run --early`` right after the stage in CI.
