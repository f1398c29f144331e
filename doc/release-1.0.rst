Release 1.0
===========

Release 1.0 of horcajo-dps is commit e886a72. It holds the RTL of both
levels (frozen at 50f905d, with the partitions' scan ports connected in
3ae62c7), the testbenches, the constraints of both modes, the flow from
synthesis to GDS with the top's clock trunk and its ECO rounds, and the
scripts that write the hand-off views. A clean checkout of it rebuilt every
figure of its README in ``make signoff`` (runs/make-signoff-2.rst).

The release is not signed off. Sign-off gives OPEN at both levels, and the
own checks for flat timing and flat clocks fail. Each miss is listed in
signoff/pending with its figure and cause.

Runs
----

=========== ================= ==================================================
level       run               what it gives
=========== ================= ==================================================
dps_lane    lane-route-4      the partition's layout and sign-off
horcajo_dps top-route-7       the top's layout and sign-off, on lane-route-4
both        make-signoff-2    the whole flow and every check from a clean
                              checkout of this commit
=========== ================= ==================================================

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
clocks (top)    port skew of u_merge/m_axis_tdata[4], [25] 59.6 ps at SS        50 ps
levels (top)    the lane's sign-off, open on mutants       \-                   PASS
mutants (lane)  dps_lane's mutants caught                  25 of 30             26
flat-clocks     core_clk insertion and skew, both levels   685.3 ps, 224.3 ps   595 ps, 100 ps
flat-timing     paths across the partition pins            setup -30.0 ps,      0
                                                           hold -18.3 ps at SS
=============== ========================================== ==================== ==============

The flat-timing misses come from the lane's timing view, which times the
partition's inputs for a zero input transition and its outputs by their
late arcs alone (runs/top-route-8.rst). A parent that times the lane by its
view should allow for them as doc/integration.rst describes. Paths through
the SRAMs rest on their typical-only views and are estimates.
