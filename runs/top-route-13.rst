top-route-13: the band tree on guides of its own
================================================

make-signoff-4 brought core_clk to 769.7 ps and 281.9 ps, with the
partitions' registers in lanes 4 to 7 55 ps after those in lanes 0 to 3.
That record put the cause on the denser M7 straps. This run finds the real
cause, fixes it in the flow, and builds the top again on make-signoff-4's
lane and placement.

Cause
-----

The global route's guides of the centre net, read from the 5_1_grt
databases of both layouts, hold no M7 in either. In top-route-9 the router
ran the net east on the band's M6 at y = 113 um and west at y = 143 um; in
make-signoff-4 it took M6 at y = 155 um and 183 um, over the banks, and
reached those rows on M5 from the band at y = 116 um. The band carries the
buses between the partitions and the banks on M6, and the router, which
routes the tree in the same pass, moves a run of the tree to whichever row
has room. Global routes of make-signoff-4's clock tree database (4_cts),
one session each, 3 threads, flat partition-pin arrivals at SS on
global-route parasitics:

=================================== ================== =================== ==============
trial                               centre net guides  quarter_1 net       lane pins
=================================== ================== =================== ==============
as in the flow                      M5 176, M6 318 um  M5 133, M6 159 um   439.0 to 513.7 ps
clock nets on M6 and M7 only        M6 319, M7 254 um  M6 164, M7 92 um    450.7 to 484.9 ps
band's M6 with no reserve           M5 219, M6 317 um  M5 118, M6 159 um   440.2 to 550.6 ps
tree nets without double spacing    M5 158, M6 320 um  M5 118, M6 159 um   437.7 to 499.9 ps
guides set on the buffers' row      M6 along the row   M6 along the row    343.4 to 350.9 ps
top-route-9's database, as in flow  M5 70, M6 318 um   M5 131, M6 168 um   396.8 to 423.9 ps
=================================== ================== =================== ==============

Only the last but one gives the tree its direct route, and with it the
pins come within 7.5 ps of each other.

Fix
---

flow/tcl/trunk_guides.tcl replaces the guides of the seven nets from the
centre buffer to the quarter and eighth buffers: M6 along the gcell row of
the buffers' pins, a via stack at each pin, and an M5 run to any pin off
the row. It runs at the end of 5_1_grt and 5_2_balance, after the wires
are cleared in 5_4_eco_route and 5_5_eco_final (both route the whole
design again), and, for nets whose wires were cleared, in 5_6_flat_eco and
5_7_eco_shift. The incremental routes read the guides back with the other
nets'.

Run
---

Build copied from make-signoff-4 (bf916f3) with the lane and the top up to
4_cts adopted, the stages from 5_1_grt on rebuilt with the fix, 8 threads
(a second top at 6 threads shared the machine). The balance stage found
the partitions' registers at 533.9 ps on global-route wires (665.0 ps in
make-signoff-4) and took two delay buffers off the local tap and one off
the AHB tap. Detailed routing ended at 0 violations in every stage. The
tree's nets after the last stage:

======================= ======================== ========================
net                     make-signoff-4           top-route-13
======================= ======================== ========================
clock_trunk_centre_out  M5 172.7, M6 317.0 um    M5 2.5, M6 313.2,
                                                 M7 1.2 um
clock_quarter_0_out     M5 61.0, M6 158.7 um     M5 1.6, M6 153.8 um
clock_quarter_1_out     M5 132.2, M6 158.7 um    M5 0.8, M6 157.8 um
======================= ======================== ========================

The layout (M5 to M7, ``make top-picture``): runs/horcajo_dps_route_13.png.

The ECO rounds: 5_3_eco opened at -160.4 ps of setup (-237.7 ps in
make-signoff-4) and closed at +3.3 ps; 5_5_eco_final closed at +1.1 ps
with 106 cells; the flat round repaired 10 setup paths with 9 cells;
5_7_eco_shift took shift hold from -35.0 ps to +5.4 ps with 31 hold
buffers. The final stage reports +6.40 ps of setup and +5.80 ps of hold.

Flat clocks
-----------

``make flat-clocks`` on this run's sign-off netlists and parasitics, SS:

=========================== ===================== ===================== =====================
sinks                       top-route-13          make-signoff-4        top-route-9
=========================== ===================== ===================== =====================
top registers               420.2 to 579.8 ps     up to 769.7 ps        480.8 to 684.3 ps
SRAM clock pins             441.2 to 555.7 ps     \-                    482.4 to 597.9 ps
partitions' registers       426.2 to 555.8 ps     607 to 672 ps late    572.5 to 622.9 ps
                            (548.3 to 555.8 late)                       late
core_clk insertion          579.8 ps (limit 595)  769.7 ps              684.3 ps
core_clk skew               140.1 ps (limit 100)  281.9 ps              221.5 ps
rx_clk insertion, skew      145.5 to 146.4 ps,    \-                    145.6 to 147.6 ps,
                            24.9 to 25.1 ps                             24.9 to 25.1 ps
=========================== ===================== ===================== =====================

The check's groups count each lane's lockup latch with its registers: the
partitions' latest figures above (548.3 to 555.8 ps) are those latches,
which open on the falling edge, and the lanes' rising-edge registers end
at 522.7 to 529.6 ps (runs/skew-split-1.rst, a later study on these
netlists and parasitics).

Stage by stage on the same netlists and parasitics (late, SS, at each
driver's output): the centre buffer at 189.8 ps rising (207.7 ps
falling), the quarters at 254.7 and 256.5 ps, the eighths at 294.9 to
297.7 ps and the pin drivers at 324.0 to 331.0 ps rising, 353.6 to 361.3
ps falling; the local tap at 363.0 ps rising and 412.5 ps falling. From
the centre to the pins that is 134.2 to 141.2 ps (156.7 to 198.7 ps in
top-route-9, 110 ps in the plan's budget).

Insertion meets its limit for the first time on a top run through sign-off. The
skew misses: its worst pair is scan_lockup_0 (late, 579.8 ps) against
u_coef/access_read_data[4] (early), and the partitions' registers alone
span 426.2 ps early to 555.8 ps late. The lanes' late arrivals now lie
within 7.5 ps of each other, so what is left is the top's own tree and
the partition's own.

Sign-off
--------

``signoff run signoff/horcajo_dps.toml -j 6`` with make-signoff-4's lane
sign-off beside it: SIGNOFF FAIL, 28 passed, failed on record only, open
on levels. The record check compares with runs/signoff.csv, which holds
top-route-9's figures, since the run was not made with ``--record``: cell
area 2,610.6 um2 against 2,450.8, power 150.67 mW against 112.31 (the
lanes count at their own bench's 12.36 mW), wire length 561,615 um against
547,850.

====================== ====================================== ======================================
figure                 top-route-13                           top-route-9 (make-signoff-3)
====================== ====================================== ======================================
setup                  +6.4 ps SS (func), +6.6 ps SS (shift)  +0.2 ps SS
hold, functional       +33.0 ps SS, +16.5 TT, +5.8 FF         +29.2 ps SS, +19.8 TT, +10.8 FF
hold, shift            +33.0 ps SS, +16.5 TT, +4.9 FF         +29.2 ps SS, +10.8 FF
IR drop                1.94% VDD, 1.50% VSS (limit 2%)        1.92% (lanes at 7.57 mW)
power at TT            150.7 mW                               112.3 mW
port skew              70.5 ps (limit 200 for hclk)           42.9 ps scan_clk, 29.3 ps core_clk
clock slew at TT       40.9 ps                                52.7 ps
mutants, coverage      27 of 30 (19 of 20), 96.3%, 95.1%      the same
DRC, LVS               pass                                   pass
====================== ====================================== ======================================

``make flat-timing`` passed in both modes: setup +5.6 ps and hold +31.1 ps
at SS, hold +5.8 ps at FF (func); setup +6.6 ps at SS and hold +4.9 ps at
FF (shift).

On the same databases: ``make slvt-share`` passed (2.92% of 230,534
cells, 1.88% of the top's own), ``make gray-report`` passed (127.4 ps and
40.5 ps at worst, SS), ``make scan-shift-top`` passed (8 of 8 chains,
44,809 scan flops) and ``make four-state-top`` passed (7 of 7 control
outputs).

Not run here: the lane's own sign-off (make-signoff-4's is beside it,
unchanged), views and their load test, and the checks on bad inputs; the
clean-checkout ``make signoff`` runs them all.

A variant not taken
-------------------

A second top on the same flow used BUFx4f_ASAP7_75t_L for the taps' delay
buffers instead of BUFx4_ASAP7_75t_L, since the Liberty tables at SS give
it about 1 ps between its rise and fall delays against 2.5 to 4 ps, for
the lockup latches, which take the falling edge. It was built from the
clock tree stage on (6 threads, its 5_5_eco_final route killed once for
memory and run again) and stopped after 5_5_eco_final for lack of time.
Flat clocks at SS on the flow's own extraction of the 5_5_eco_final
databases of both tops (the lanes' sign-off netlist and parasitics):

=========================== ===================== =====================
sinks                       top-route-13          BUFx4f variant
=========================== ===================== =====================
top registers               419.7 to 577.8 ps     428.0 to 626.3 ps
partitions' registers late  547.9 to 554.8 ps     553.8 to 564.8 ps
core_clk insertion, skew    577.8 ps, 138.7 ps    626.3 ps, 176.5 ps
=========================== ===================== =====================

The variant is worse: its latest sink, scan_lockup_3, comes 48 ps after
top-route-13's latest, so the delay cell was not the cause of the
lockup latches' lateness, and the flow keeps BUFx4. The extraction at
5_5_eco_final reads 2.0 ps and 1.4 ps under sign-off's figures on
top-route-13 (579.8 ps and 140.1 ps).

