top-route-11: the band tree off the band, and the clock through the ECO rounds
=============================================================================

The fourth attempt at core_clk across both levels (doc/plan.rst, core_clk),
continued from top-route-10. Every clock figure here is the flat clock
script on the flow's own extraction of the top with the lane's sign-off
parasitics (lane-signoff-2), at SS with the 5% derate: insertion is the
latest late arrival, skew the worst late-less-early pair after common path
credit. Runs at 8 threads (the third form) and 7 threads (the others).

The third form through its ECO rounds
-------------------------------------

The third form of top-route-10 (commit ddc31e7) was taken through the ECO
rounds from its detailed route.

- The first round (5_3) set 17 pairs ahead of the early partition pins, 43
  at early leaves of regions 3 and 4, and the taps and SRAMs within 2.6 ps
  of the partitions' registers.
- The last round (5_5) stopped in setup repair: RSZ-0074, a route to one of
  the seven pins of u_merge/_0004_ beside the band centre, also after a full
  global route ahead of the round. The buffering move, which builds its
  tree from the global routes, is left out of that repair since commit
  3e3ac5b; the round then ended at -0.9 ps setup before the flat round.
- After the shift round's full route (5_4) and the last round's (5_5), the
  pins that the first round had set within 5 ps stood at 368.5 to 395.0 ps
  (26.5 ps apart), and core_clk read 611.9 ps and 141.4 ps, against 597.1
  ps and 163.0 ps at detailed routing.

The flat round and sign-off of this layout were not run: the next form
replaced it.

The tree on a line above the banks (first layout)
-------------------------------------------------

In top-route-10 the router took every band-tree net 19 um north, to free M6
over the banks, and back: each 79 um stage carried 37 um of M5 besides its
M6 and took 31 to 48 ps, where the trunk's 78 um took 15 to 28 ps. The band
carries every bus between the partitions and the banks. In this layout
(commit b165cea without its second line) the centre, halves, middles,
quarters and eighths stand in the top's rows between the banks, 12 um above
the banks' lower edge, so each net runs on M6 from its driver.

At detailed routing (5_route):

=============================== ============== ============== ==============
figure                          third form     tree on a      two lines and
                                (top-route-10) line           new grid
=============================== ============== ============== ==============
core_clk insertion              597.1 ps       585.6 ps       638.2 ps
core_clk skew                   163.0 ps       157.1 ps       209.3 ps
centre (late)                   174.9 ps       178.7 ps       180.0 ps
partition pins, lanes 0 to 3    344.4 to 373.0 316.2 to 316.9 316.6 to 319.7
partition pins, lanes 4 to 7    322.5 to 334.5 338.1 to 354.9 357.2 to 407.1
partitions' registers (late)    494.6 to 576.2 489.5 to 557.6 489.6 to 612.4
region 4 tree (late)            532.4 to 574.7 532.4 to 585.6 566.3 to 602.2
=============================== ============== ============== ==============

On the west half the line did what it was for: the four pins came within
0.7 ps of each other, 138 ps after the centre (the budget's 110 ps is not
met, but the stage is 26 to 51 ps shorter than in the third form). Those
four lanes' registers read 489.5 to 519.3 ps late and 390.5 ps at the
earliest early; for two such lanes in different halves of the tree, with
39.2 ps of common path credit up to the centre, that is 89.6 ps of skew
from the partitions alone, if the east pins matched the west ones. That is
the floor that the lane's tree and this stage leave, and 10 ps of the limit
remain for the pins' spread and the top's sinks. On the
east half the nets still left the line. The net from a middle to its
quarters and the net from a quarter back to its inner eighth cover the same
79 um; on one line the two met in the same rows, and the router took
middle_1's net 15 um north and back (30.7 um of M5), quarter_3's too, and
half_1's net down into the band. The east pins came 22 to 38 ps after the
west ones.

The second line (quarters and eighths 4 um north of the first, commit
b165cea) and the new power grid (commit 7bdc61e) were routed from the
floorplan as the third column. The west half held (316.6 to 319.7 ps), but
on the east half the nets crossed the rows above the banks at 157 to 177 um,
up to 48 um of M5 a net (eighth_2's net took 123.6 um of M5), and the east
pins came 38 to 91 ps late. Why the global router left the lines on the
east half was not found: after routing, the M6 rows from 126 to 146 um
between x = 400 and 460 um hold only 6 to 15 of the 31 tracks in each 2 um
(the AHB registers', frame sequencer's and table's nets among them). The
tree's nets need their tracks before the signal nets are routed; the
layout with one line stays the better one.

The ECO rounds on the first layout
----------------------------------

The layout with one line was taken through the ECO rounds with the last
round's clock balance of commit 3e3ac5b (pins, leaves, taps and SRAMs set
again on the wires of the shift round's full route).

- First round (5_3): 14 pairs at the pins, 25 at early leaves of region 4.
- Last round (5_5): 12 pairs at the pins and 61 at early leaves, on the
  wires of 5_4, where setup read -133.9 ps before its repairs and +0.25 ps
  after.
- After 5_5, core_clk read 623.9 ps and 143.7 ps. The pins, set within 5 ps
  on 5_4's wires, stood at 380.7 to 410.9 ps on 5_5's own route (lanes 6
  and 7 last, behind eighth_3's net), and each round's pairs had lifted
  them: the latest pin moved from 354.9 ps at 5_route to 410.9 ps.

So every full route moves the tree's wires again and undoes the balance of
the round before.

A trial kept the wires of the trunk and tree nets (the dont_touch clock
nets whose wire still reached every pin, 27 nets) through the shift
round's full route, on this layout's 5_3 database. Detailed routing
stopped on DRT-0255: where a kept wire met the new ones, the router ripped
it up and could not route clock_half_1_out, clock_middle_1_out and
clock_region_4_out again. The change is not in the flow. Keeping the tree
needs its wires fixed for the router, which the flow cannot yet write.

Final layout and sign-off
-------------------------

Layout picture: runs/horcajo_dps_route_11.png (M5 to M7, make top-picture).

After the flat round (3 paths under the margins, 1 cell added) and GDS,
read flat on the flow's extraction, core_clk reaches 625.0 ps with 144.9 ps
of skew; the pins stand at 382.0 to 412.9 ps, lanes 6 and 7 last. The
worst pair is lane 7's lockup latch (late) against a lane 3 register
(early).

``signoff run signoff/horcajo_dps.toml -j 6`` on this database (the flow of
commit 3e3ac5b with the one-line tree and the old grid), with the lane's
sign-off of lane-signoff-2 beside it: SIGNOFF FAIL, 25 passed; failed: ir,
slack, electrical and record (its figures were not recorded); open:
levels. It passed bench, crossings, placement, parasitics, corners, grid,
coverage, power, equiv, clocks (port skew included), constrained,
exceptions, sdc, rtl, lvs, macros, gatesim (24 of 24), routing, mutants
and drc. The misses:

- slack: setup -27.6 ps at SS from m_axis_tready into
  u_merge/m_axis_tlast (13 endpoints, -225.4 ps in all); hold -1.3 ps at
  FF into u_merge/m_axis_tdata[25]; in shift mode setup -10.4 ps from
  hresetn into u_ahb_regs/staging[127] and hold -17.1 ps at FF (14
  endpoints)
- electrical: seven scan enable pins of u_merge at up to 327.4 ps of slew
  (limit 320)
- ir: VDD 2.10% at the table (limit 2%): the lanes now draw 12.36 mW each,
  their own bench's figure (lane-signoff-2), where top-route-9 took 7.57 mW
- record: cell area 2,675 um2, power 151.5 mW, setup and hold, against
  top-route-9's recorded figures

The own checks on the sign-off's netlists and parasitics (make flat-clocks,
flat-timing and slvt-share in the run's checkout):

=================== ========== ============== =============
sink group          sinks      earliest (ps)  latest (ps)
=================== ========== ============== =============
top registers       1,495      463.6          625.0
SRAM clock pins     9          470.2          610.1
lane 0 registers    4,974      443.9          597.3
lane 1 registers    4,974      444.4          597.5
lane 2 registers    4,974      446.1          600.4
lane 3 registers    4,974      438.8          589.5
lane 4 registers    4,974      451.1          605.5
lane 5 registers    4,974      441.8          593.3
lane 6 registers    4,974      462.0          620.9
lane 7 registers    4,974      462.6          621.8
=================== ========== ============== =============

- flat-clocks: FAIL, core_clk insertion 625.0 ps and skew 144.9 ps (limits
  595 and 100); rx_clk 145.3 to 146.4 ps and 24.9 to 25.1 ps, met
- flat-timing: FAIL, setup -2.9 ps at SS (u_merge/m_axis_tlast), hold
  -0.8 ps at FF (u_merge/m_axis_tdata[25]), shift setup -10.4 ps at SS
- slvt-share: PASS, 1.55% of the top's own cells, 3.01% in a lane

The lane's timing view reads the m_axis_tready paths 24.7 ps worse than
flat timing here (-27.6 against -2.9 ps).

The power grid
--------------

The IR miss follows the lanes' power, not the tree. Our own static drop
script (analyze_power_grid with sign-off's instance powers of the first
form's trial, the lanes at 12.36 mW, the memories' added 2 and 4 mW and the
bump feed points of signoff/horcajo_dps.sources.toml) gave 2.09% on that
trial's routed database, as sign-off did, and on the placed database of
this layout with the grid rebuilt each way (VDD, estimates from that script,
not sign-off figures):

=================================== ========== ============ ============
grid                                worst      at the table at lane 4
=================================== ========== ============ ============
as built (M5 5.4 um, M7 10.8 um)    2.03%      14.2 mV      13.3 mV
M5 every 2.7 um                     1.89%      12.7 mV      13.3 mV
table grid, M5 every 1.35 um        1.90%      12.8 mV      13.3 mV
table grid and M7 every 5.4 um      1.71%      11.9 mV      11.7 mV
=================================== ========== ============ ============

The last row is in the flow since commit 7bdc61e. Its layout (the third
column of the first table) reached detailed routing only; its drop, DRC and
LVS have not been read by sign-off.

Not done
--------

- No layout of the flow at this commit has been through its ECO rounds
  and sign-off; the one that has (above) misses setup, hold, slew, IR and
  both clock limits.
- The band tree on the east half has no tracks of its own, and the cause
  of its detours there was not found.
- The tree's wires are not fixed for the router, so every full route of
  the ECO rounds moves them.
- ``make signoff`` was not run on this flow; the release bars were not run
  again.
