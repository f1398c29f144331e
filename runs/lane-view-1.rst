lane-view-1: the lane's timing view over transition, with its derates and early arcs
====================================================================================

This run rewrites the lane's timing view (dps_lane_SS.lib and the other
corners) and reads it against flat timing on the databases of top-route-9.
The view now times every input over the transition at the pin and at the
clock pin, carries the lane's derates where the top cannot apply them, and
gives each output an early arc beside the late one. Read through the new
view, no input of the top-route-9 top is more than 5.3 ps optimistic against
flat timing, against 109.3 ps through the old one. The top was not rebuilt
on it.

Cause
-----

runs/top-route-8.rst traced the old view's three faults: one setup and one
hold value an input at zero transition, one late arc an output, and none of
the lane's derates. This run found a fourth. write_timing_model counts the
lane SDC's output load (set_load 4) into every point of its output tables,
so each output arc read about 4 fF of load too many (12.6 ps at
scan_out[1] at SS).

How the view is made
--------------------

``make lane-abstract`` runs two openroad sessions a corner and one merge.

- The functional session writes the model as before (dps_lane_CORNER.model.lib),
  from a copy of the lane SDC without its drivers, port budgets and output
  loads, and then times the lane again with flow/tcl/abstract_tables.tcl.
  Every data input gets an input delay of zero to one clock at a time, the
  paths to the other clock cut, the uncertainty set to zero and the SDC's
  derates kept. The setup value is then the period less the port's setup slack, and
  the hold value the negated hold slack, for a rising and a falling input.
  They are taken at every point of the grid below. The outputs are timed
  without derates for their late and early arrival at each clock transition.
- The shift-mode session does the same with the lane's shift constraints,
  for the checks alone.
- flow/view_tables.py merges these into dps_lane_CORNER.lib. Checks become
  tables over related_pin_transition and constrained_pin_transition. Each
  output keeps the model's table over load, moved by the timed arrival at
  each clock transition, once for the late and once for the early arrival.
  Shift mode clocks the lane word (lane_data, lane_ctrl) from core_clk, so
  those 33 inputs also take checks to core_clk under ``when : "test_mode"``.
  The other 413 inputs are timed from the same clock pin in both modes and
  keep one set of checks. rx_rst_n keeps its scalar setup value, which the
  top's own bound on that pin replaces.

=========================== =====================================
grid                        points (ps)
=========================== =====================================
clock pin transition        0, 25, 50
data pin transition         0, 25, 50, 75, 100, 125, 150, 200, 250,
                            300, 400
=========================== =====================================

The top's tree delivers 18 to 34 ps at the lane clock pins, and its wires
up to 289 ps at the data pins. The grid is set in flow/flow.mk beside the
target, since every lane stage reads the lane's settings file.

The derates are applied once. OpenSTA derates timing checks only through
``set_timing_derate -cell_check``, which the top's SDC does not set, so the
checks carry the lane's derates themselves (1.05 on the data, 0.95 on the
clock for setup, and the reverse for hold). The delay arcs are nominal, and
the top's 0.95 and 1.05 cell derates apply to them as to any cell.

Two details of OpenSTA's reader shaped the output arcs. It maps arcs of the
same pins and type onto the first of them, so the late and the early arc each
take a condition that always holds (``scan_en | !scan_en`` and
``!scan_en | scan_en``). An arc without one would be the default arc, which
case analysis on scan_en disables. Reported in the top's flow session at
both corners:

::

    core_clk -> res_data[11] Reg Clk to Q
      Condition: !scan_en+scan_en
      ^ -> ^ 277.20:277.46:171.26:171.39
    core_clk -> res_data[11] Reg Clk to Q
      Condition: scan_en+!scan_en
      ^ -> ^ 294.37:294.64:180.41:180.54

The views load without warnings in sta and openroad, in the top's
two-corner session, and in ``make views-load`` at both levels and at SS and
FF. ``make lane-abstract-bad`` merges the intact tables, which must pass,
and then damages the tables and the model five ways (a missing grid point
in each mode, a pin unknown to the model, a short line, an early arrival
over the late one), and the merge fails on each.

Against flat timing
-------------------

scripts/view_against_flat.tcl reads the slack at every partition pin of
top-route-9 (the top's 6_final.v and horcajo_dps.spef, the lane's 6_final.v
and dps_lane.spef, as flow/flat_eco.sh reads them), once through a view and
once flat, and scripts/view_compare.py tabulates view slack less flat slack
(positive is optimistic). Flat, an input's slack is the worst over the lane
pins on its net inside the lane, and an output's the worst over its loads
outside. Reconvergence pessimism is left out of both readings. A pin's slack
takes the credit of its endpoint's worst path, so with it flat read
u_lane3/seq_rel 52.6 ps better than the worst path through it (303.5 ps).
Without it, a view can only lose credit that flat timing has, so the
optimism below bounds the optimism with it.

======= ===== ====== ========= ========= ======= ==========
pins    check corner old worst new worst new 95% new lowest
======= ===== ====== ========= ========= ======= ==========
inputs  setup SS     +109.3    +2.2      +1.4    +0.5
inputs  hold  SS     +33.6     +5.3      +2.6    -0.6
inputs  setup FF     +68.4     +1.4      +1.0    -0.1
inputs  hold  FF     +19.2     +2.4      +1.7    -0.2
outputs setup SS     -1.9      +4.6      +0.9    -3.7
outputs hold  SS     +32.1     +4.6      +1.6    -4.7
outputs setup FF     +3.9      +8.0      +2.1    -2.0
outputs hold  FF     +17.0     +2.3      +0.8    -5.1
======= ===== ====== ========= ========= ======= ==========

In ps, functional mode, over 3,312 inputs and 1,624 outputs of the eight
lanes. Shift mode reads the same to 0.1 ps on these pins. The old view never
read an input's setup pessimistic: its least difference was +5.2 ps at SS.

Inputs fed by a top port through buffers alone are counted apart, since
their port budgets count from the mean register arrival, which flat timing
takes over the lanes' registers too. Every such pin of a session then
differs by about the same offset, whatever the view: at FF in shift mode the
reference register's clock stands at 434.6 ps flat and 395.5 ps through the
view, and the lane word reads 39.2 to 39.7 ps optimistic for setup. The
range within a session is the view's own error.

=================== ======== =========== =============== ===============
pins                mode     corner      old             new
=================== ======== =========== =============== ===============
lane word, setup    func     SS          +38.2 to +48.9  -0.2 to +0.2
lane word, hold     func     SS          +22.8 to +38.6  +1.2 to +4.9
lane word, setup    func     FF          +19.3 to +24.4  -0.4 to -0.2
lane word, hold     func     FF          +12.8 to +18.9  +0.7 to +2.2
lane word, setup    shift    SS          not timed       -7.9 to -7.2
lane word, hold     shift    SS          not timed       +7.8 to +12.0
lane word, setup    shift    FF          not timed       +39.2 to +39.7
lane word, hold     shift    FF          not timed       -31.1 to -29.4
scan_in[0], setup   func     SS          -9.2 to +8.3    -28.1 to -27.4
scan_in[0], hold    func     SS          +30.3 to +41.5  +33.2 to +35.1
=================== ======== =========== =============== ===============

The lane word is timed from rx_clkN at the pin in functional mode, with no
such offset, and reads within 4.9 ps. In shift mode the old view had no
check on it (264 pins were timed flat alone); the new one reads it with a
spread of 4.2 ps at most. The scan_in[0] rows are offset by 27 to 35 ps at
SS, as the reference register moves, and spread by 1.9 ps at most.

The remaining differences, which the flat round of 5_6_flat_eco still covers:

- 41 outputs read 3 to 8.0 ps optimistic for setup at FF, worst
  u_lane4/bank_wdata[47] on a 32 fF wire to u_bank4 (728 ps of slack there,
  an estimate on the SRAM's typical-only view). The model's output table is
  a lumped load, and flat the lane's own wire lies between its driver and
  the top's wire.
- inputs and outputs of every lane read up to about 5 ps either way at SS,
  which is the difference between the view's lumped pin capacitance and the
  lane's own wires behind the pin. The view keeps no max_transition on any
  pin.
- with reconvergence credit, paths that leave and enter the same lane
  (scan_out[0] to scan_in[1], the chain looped at the top) read about 30 ps
  pessimistic through the view, which can credit the clock path only up to
  the lane pin.

The flat round's paths through the view
---------------------------------------

The database that 5_6_flat_eco started from (top-route-9's round 0, after
5_5_eco_final) was read through both views with the reconvergence credit,
as the flow reads it, at each path that the round's flat timing listed under
its margins (66 paths). This is what the stages before the round would have
seen.

====== ====== ===== =================== ======= ================ ================
mode   corner check pins                paths   old view less    new view less
                                                flat (ps)        flat (ps)
====== ====== ===== =================== ======= ================ ================
func   SS     setup lane 7 inputs       4       +68.3 to +83.6   +1.0 to +2.2
func   SS     hold  lane 4, 5 outputs   12      +22.8 to +24.2   +0.8 to +1.3
func   FF     hold  lane 4, 5 outputs   11      +12.4 to +13.3   +0.4 to +0.8
shift  SS     hold  lane 4, 5 outputs   12      +22.8 to +24.2   +0.8 to +1.3
shift  FF     hold  lane 4, 5 outputs   11      +12.4 to +13.3   +0.4 to +0.8
shift  FF     hold  lane 3 word         15      not timed        -29.6 to -29.5
func   SS     setup u_lane3/scan_in[0]  1       +4.8             -31.6
====== ====== ===== =================== ======= ================ ================

The worst of them read through the new view as flat: u_lane7/seq_sol -22.5 ps
(flat -24.7 ps, old view +49.2 ps), and hold into u_merge/data_in[235]
-12.4 ps (flat -13.5 ps, old view +10.3 ps). The last two rows are pins fed by
top ports, offset by the port budgets' reference as above. Through the view,
the top's stages will therefore repair the lane word's shift-mode hold at FF
and the setup at u_lane3/scan_in[0] by about 30 ps more than flat timing
needs, and sign-off, which reads the top through the same view, will read
them the same way.

Hold cells in repair
--------------------

eco.tcl, eco_final.tcl and eco_route.tcl, the top's ECO rounds, now free
the HB*xp67 delay cells only around ``repair_timing -hold`` and bar them again
after it, so that wire, slew and setup repair cannot take them as buffers
(46 and 23 of them in the ECO rounds of top-route-8). In top-route-9 and
lane-route-4 every HB cell has a hold repair's name (hold*) and none a wire
repair's. The same rule in route_global.tcl was left out, because that
script is also the lane's global route stage, and the lane as signed off
(lane-route-4) would then be routed again. The top's global route stage
still frees the hold cells for its wire repair.
cts_top.tcl and balance_top.tcl are unchanged.

Placement trial
---------------

The three top-place stages (global_place.tcl, stitch_stage.tcl, place.tcl)
were run with the new SS view on top-route-9's 2_scan.odb, 2 threads, by
their commands in flow/flow.mk but outside make, since make would have
rebuilt both levels in a new folder.

=================================== ============== ==============
figure at placement                 old view       new view
=================================== ============== ==============
worst setup (ps)                    +89.3          +115.7
worst hold (ps)                     +38.7          +38.8
slew violations found by repair     32             37
buffers inserted by repair_design   1,090          1,121
=================================== ============== ==============

The old view's figures are top-route-9's own placement, run with 8 threads.
Its worst path ran from u_lane0/coef_req to u_coef/u_sram, and rests on the
SRAM's typical-only view, so it is an estimate. The new worst path runs from
u_lane7/scan_out[3] to the lockup latch scan_lockup_13.

What was run
------------

- ``make -o lane-final lane-abstract`` on lane-route-4's 6_final.odb and
  dps_lane.spef copied into an own build folder: 2 min 42 s for SS, TT and FF,
  2 threads. The views are byte for byte those read below.
- view_against_flat.tcl in both modes at SS and FF, flat and through the old
  and the new view (sta, 1 thread, 2 minutes a flat session), then
  ``python3 scripts/view_compare.py flat_MODE_CORNER.txt old_MODE_CORNER.txt
  new_MODE_CORNER.txt``.
- A short sta session, not committed, on round 0's netlist and parasitics
  (flat_eco/round0 of top-route-9) with each view, which read
  ``find_timing_paths`` into each listed lane pin, or through the listed top
  pin to the listed endpoint for an output.
- ``make views-load`` on top-route-9's views with the new lane Liberty: PASS
  at both levels, SS and FF.
- abstract.tcl on the top (top-abstract's command at SS), which reads the new
  lane view and wrote the top's view without errors.
- ``make lane-abstract-bad``'s script on the new tables: PASS.

Not done
--------

- The top was not rebuilt on the new view here. top-route-9's figures stand.
- The flat repair round (5_6_flat_eco) stays in the flow. Whether the earlier
  stages now leave it fewer paths is for the rebuild to show.
- eco_final.tcl adds 15 ps of hold uncertainty at the bank clock pins for the
  old view's 12 ps of optimism at the banks' write data. Through the new view
  the lane outputs read within 2.3 ps at FF, so this can be cut at the
  rebuild. It was left as it is.
- The port budgets of pins fed by top ports count from a register that the
  top's own registers give through the view and the lanes' flat. This is
  the SDC's and sign-off's choice and was not changed.
- The comparison ran on the flow's own extraction. Sign-off's parasitics for
  each corner were not used.
- TT was written and loaded but not compared.
