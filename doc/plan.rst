horcajo-dps plan
================

horcajo-dps is one slice of the SPAD depth camera processor. Eight serial lanes
from the sensor feed eight lane partitions along the south edge of the slice.
Each partition receives its lane, adds every pixel's eight gate counts into its
accumulator bank and, at frame end, solves its 256 pixels for depth, amplitude
and ambient. The top holds the banks, the coefficient table, the frame
sequencer, the merge onto AXI4-Stream and the AHB-Lite registers.

We harden two levels:

=========== ============================ ================= ==========================================
level       placed as                    cells (planned)   contents
=========== ============================ ================= ==========================================
dps_lane    u_lane0 .. u_lane7, one GDS  21,000            receiver, elastic buffer, deskew FIFO,
                                                           accumulate engine, solver
horcajo_dps the die                      10,000 of its own banks u_bank0 .. u_bank7, table u_coef,
                                                           sequencer, merge, registers, clock entry
=========== ============================ ================= ==========================================

What is seen at the ports and registers is given in the interface
specification and is not repeated here.

Throughput
----------

The lanes set the pace. Their recovered clocks run at 100 MHz +/-300 ppm, so
the fastest lane delivers one word per 9.997 core cycles. A packet (SOP, 32
data words, EOP) takes at least 34 words, about 340 core cycles.

- Accumulate runs at one word per lane per 8-cycle slot, 25% faster than the
  fastest lane (9.997 / 8 = 1.25). A packet's 32 slots take 256 cycles against
  at least 340 cycles to arrive, so every packet leaves 84 cycles in which the
  deskew FIFO drains.
- Each slot uses the single-port bank in 4 of its 8 cycles (accumulate read and
  write, solver read and clear).
- A solve pass is 256 slots, 2,048 cycles. The table is read in every cycle of
  a pass, lane N in cycle 8k + N.
- The merge emits one beat per cycle, 2,048 beats per frame. With tready held
  high the first and last beat of a frame are 2,047 cycles apart, which is the
  ideal value of the workload figure ``solve_cycles``.

The shortest frame (one subframe) lasts at least 8 x 340 = 2,720 cycles. A
solve pass with its whole pause budget (below) ends about 277 + 2,048 + 128 =
2,453 cycles after the frame's last word. The next pass cannot start before
about 2,720 + 260 = 2,980 cycles, so two passes never overlap.

Buffer depths and timers
------------------------

=================== ====================== ==============================================
buffer or timer     size                   set by
=================== ====================== ==============================================
elastic buffer      8 entries              pointer round trip against a 100 MHz writer
deskew FIFO         64 words               packet, skew, release latency, pause budget
result FIFO         8 results per lane     solver latency and the merge's turn
release deadline    150 core cycles        12 words of skew and the lanes' latency spread
gap timeout         2,048 core cycles      about six packet times of the slowest lane
pause budget        128 core cycles/frame  free space in the deskew FIFO
=================== ====================== ==============================================

Elastic buffer
~~~~~~~~~~~~~~

The writer fills at most one entry per rx_clk cycle (10 ns). A written word
reaches the core side through the Gray write pointer and a two-flop synchronizer
within 3 core cycles and is popped in the next. The read pointer returns through
two rx_clk flops, so the writer sees the entry free again at most about 3 rx_clk
cycles plus 4 core cycles (34 ns) after writing it. At most 4 entries are in use
as the writer sees them. We take 8, the next power of two with a factor of two
to spare, which keeps each pointer at 4 bits.

The core side never stalls the buffer. A word that finds the deskew FIFO full
is discarded with the rest of its packet, so the buffer can only fill if its
crossing fails.

Release deadline
~~~~~~~~~~~~~~~~

The deadline must cover the largest legal skew and the spread in latency
between lanes:

- 12 words at the slowest lane's 10.003 cycles per word: 120 cycles.
- spread in latency: one rx_clk cycle of phase between recovered clocks (10),
  one synchronizer cycle (1), seq_have inside the lane (4) and its pin register
  at the top (1), 16 cycles in all.

120 + 16 = 136 cycles, and we round up to 150 to keep 14 cycles spare.

Deskew FIFO
~~~~~~~~~~~

The FIFO holds each packet until its EOP status is known and keeps receiving
while it waits for the release. We size it for the fastest lane at the moment
its packet is released:

================================================= ======================
case                                              words held
================================================= ======================
all lanes present, 12 words of skew               32 + 15 = 47
a lane stopped, release at the deadline           32 + 15 = 47
next frame's packet 0 held by a pause of B = 128  32 + 12 + 7 + 3 = 54
================================================= ======================

In the first two cases the release comes at most 150 cycles after the fastest
lane completed its packet, and 15 more words arrive in that time.

The last case comes from the clear interlock, and it also sets the pause budget.
Measured from the frame's last word on the last lane, the solver reads pixel q
of that frame at about 8q + 277 cycles, while the next frame's subframe-0
packet k is complete at about 340(k + 1). Packet k therefore has
340(k + 1) - 256k - 277 = 63 + 84k cycles to spare. The 63 cycles of packet 0
are the 84 cycles of a packet less the slot after the solver's read (8), lane
7's offset (7) and the bank phases (6).

A pause of B cycles in the solve pass delays the solver's read of pixel q by at
most B. The accumulate of packet 0 then waits up to B - 63 cycles, during which
about (B - 63) / 10 more words arrive on each lane. With 32 words held, 12
words of skew and 3 words of release latency:

::

   words = 32 + 12 + (B - 63) / 10 + 3  <=  64

The FIFO fills at B = 233. We set B = 128, which gives 54 words and leaves 10
words (100 cycles) spare. Later packets have 84 cycles more each, so a pause
anywhere in the pass is no worse than one before pixel 0.

The sequencer pauses the pass one solve slot at a time, so the budget of 128
cycles is 16 held slots of 8 cycles. Note that the budget must be counted in
cycles or in these 16 slots. 128 held slots would pause the pass for 1,024
cycles and overflow the FIFO by about 80 words.

One case is allowed to overflow. When a packet is lost on all eight lanes, no
lane holds its position until the next packet completes. The zero-filled
release and the next release then come 256 cycles apart, and the fastest lane
reaches about 32 + 12 + 26 + 3 = 73 words. The overflow zero-fills the packet
it hits and the frame is already flagged, so no word is credited to the wrong
pixel or subframe.

Result FIFO
~~~~~~~~~~~

The sequencer counts a result as outstanding from its solve slot until the
merge pops it, so the count covers the solver's pipeline. With tready high the
merge takes lane 7 last, at most 8 cycles after its result is ready, and the
next result reaches the pins 2 cycles after a pop. Eight entries (64 cycles)
therefore sustain one pixel per slot as long as the solver returns its result
within 48 cycles (6 slots) of the solve slot. A longer solver pauses the pass
with tready high and spends the pause budget. The entries above the solver's
own depth absorb a short tready-low before the sequencer holds any slot, which
is why tready may be low for more than 128 cycles per frame without loss.

Gap timeout
~~~~~~~~~~~

A packet takes 34 x 10.003 = 340.1 cycles on the slowest lane, so the timeout
of 2,048 cycles is six packet times. Counted from the previous release, it
allows the sensor to leave a gap of up to about 1,700 cycles (five packet
times) between two packets of a frame. We keep it short because every
position skipped in an outage is still zero-filled at 32 slots (256 cycles),
and a longer backlog keeps the deskew FIFOs overflowing for longer after the
lanes return. The counter is 11 bits.

Floorplan
---------

Sizes
~~~~~

The partition area follows from its cell area at 58% utilization. We use the
planned 21,000 cells and an ASAP7 average of 0.138 um2 per cell, which is an
assumption until the first synthesis:

::

   A_p = 21,000 x 0.138 / 0.58 = 4,997 um2

The die is stacked from south to north as the lane port strip (10 um), the
partition row (H_p), the band (10 um), the bank row (84.0 um) and a north
margin (4 um). Across it sit eight partitions with seven 10 um channels and
1 um at each edge:

::

   W = 8 W_p + 72        H = H_p + 108

Setting W = 3H and W_p = A_p / H_p gives

::

   3 H_p^2 + 252 H_p - 8 A_p = 0
   H_p = (-252 + sqrt(63,504 + 96 A_p)) / 6

For A_p = 4,997 um2 this is H_p = 80.8 um and W_p = 61.8 um. We round to 300
rows of 0.270 um (81.0 um) and 1,148 sites of 0.054 um (62.0 um), which gives
57.7% utilization and a die of 568 x 189 um (107,350 um2, 3.0:1).

The first synthesis (run lane-place-1 in runs/) gave 25,216 cells for
dps_lane with three multipliers, the fewest that the solver allows, so
NUM_MULTIPLIERS stays at 3, the setting nearest to 21,000 cells. The
placed cell area after the scan swap is 3,963 um2, which is the A_p that the
flow uses:

::

   A_p = 3,963 / 0.58 = 6,833 um2
   H_p = (-252 + sqrt(63,504 + 96 x 6,833)) / 6 = 99.4 um,  W_p = 68.7 um

The flow rounds this to a core of 68.688 x 99.36 um inside a partition of
69.12 x 100.44 um (58.1% utilization), and to a die of 625.1 x 208.4 um (3.0:1).
The routed partition is 100.71 um high, so the routed die is 625.1 x 208.7 um.
The flow places every instance by these formulas, as the table below gives.

Placement
~~~~~~~~~

============= ============ ========================= ===================
instance      orientation  lower left (um)           size (um)
============= ============ ========================= ===================
u_laneN       R0           (1 + 79.12N, 10)          69.12 x 100.44
u_bankN       MY           (1 + 79.12N, 120.44)      16.72 x 84.0
u_coef        MY           east of u_bank3           33.25 x 46.8
============= ============ ========================= ===================

Positions are snapped to the row and site grid. Lane 0 is westmost.

- Each bank stands upright at the west end of its partition's footprint. It is
  mirrored so that its pin edge faces east, toward the partition's bank port
  cluster below it.
- The table sits at the north centre in the 55 um gap between u_bank3 and
  u_bank4, its pin edge facing east. Its output register and the slot
  multiplexer take the 20 um between that edge and u_bank4. The sequencer and
  merge sit below the table, next to the AXI4-Stream pins on the north edge.
- The area east of u_bank7 (46 x 88 um) holds the clock and reset entry at the
  northeast corner and the AHB-Lite registers along the east edge.
- Every gap next to a partition is 10 um (channels, strip and band) or 1 um (the
  west and east die edges), all under the specification's 12 um.

The top's own cells (about 1,380 um2) take under 3% of the 54,000 um2 left
around the macros, so the outline is set by the partition row and the bank
row, not by the top.

Pins and routing
~~~~~~~~~~~~~~~~

dps_lane has 35 pins on its south edge and 624 on its north edge:

============================================ ===== ===============
group                                        pins  edge at 0.096 um
============================================ ===== ===============
bank_* (address, enables, write and read)    266   25.5 um
coef_* (bin, request, data, valid)           248   23.8 um
seq_*, res_*, clock, reset, scan, test_mode  110   10.6 um
============================================ ===== ===============

The pins use M5 at one pin per two tracks (0.096 um). The north edge is then
59.9 of 69.1 um full, so no port can be added there without moving a group to
another edge. The groups are placed west to east as bank, control, then
coefficients, so the coefficient cluster lies under the gap between its own
bank and the next, where the coefficient bus comes down.

Partitions route M1 to M6. The top routes M1 to M7, and M7 is its only signal
layer over the partitions. The bank and table obstructions stop at M4, so the
240-bit coefficient bus and the result buses run on M5 to M7 over the bank
row, with their repeaters in the gaps between banks. The band carries the clock
tree and the short seq_* and coef_bin wires. At the centre about 220 of these
wires pass from each side, against 364 horizontal tracks in the band (208 on M4
and 156 on M6).

Port budgets of dps_lane
------------------------

Every port of dps_lane except the clocks and rx_rst_n is registered at its pin,
so each top path to or from a lane is one flop-to-flop path in one 1,000 ps
cycle. The cycle less the 30 ps setup uncertainty, 970 ps, is split between the
top (clock-to-output, clock skew, wire, repeaters and the far end's setup) and
the lane (pin to register or register to pin). The top's share is the input or
output delay of the lane's constraints, which use exactly the figures below,
counted from the mean clock arrival at the lane's registers.

The top's estimates use 70 ps for a register's clock-to-output, 100 ps for the
clock skew between a top sink and a lane register, and 0.48 ps/um for repeated
wire (RVT repeaters at 0.46 ps/um, with the 5% derate). The SRAM figures are
218 ps clock-to-output and 50 ps setup and hold, times 1.1 for the
typical-only view, which also makes every figure that rests on them an
estimate.

+-------------------------------+------+-------------+-------+------------------------------------------+
| port group                    | dir  | top max/min | lane  | top's estimate                           |
+===============================+======+=============+=======+==========================================+
| seq_*, res_pop, core_rst_n,   | in   | 600 / 50    | 370   | sequencer register 70, skew 100, 360 um  |
| scan_in                       |      |             |       | of wire 175: 345                         |
+-------------------------------+------+-------------+-------+------------------------------------------+
| seq_*, res_*, coef_bin,       | out  | 600 / 0     | 370   | skew 100, 360 um of wire 175, slot       |
| coef_req, scan_out            |      |             |       | multiplexer 60, table setup 55: 390      |
+-------------------------------+------+-------------+-------+------------------------------------------+
| coef_data, coef_valid         | in   | 700 / 50    | 270   | table output register 70, skew 100, bus  |
|                               |      |             |       | and fanout tree to the farthest lane     |
|                               |      |             |       | (about 400 um) 250: 420                  |
+-------------------------------+------+-------------+-------+------------------------------------------+
| bank_rdata                    | in   | 450 / 50    | 520   | SRAM clock-to-output 240, 120 um of wire |
|                               |      |             |       | 60, skew 100: 400                        |
+-------------------------------+------+-------------+-------+------------------------------------------+
| bank_addr, bank_ce, bank_we,  | out  | 400 / 0     | 570   | 120 um of wire 60, SRAM setup 55, skew   |
| bank_wdata                    |      |             |       | 100: 215                                 |
+-------------------------------+------+-------------+-------+------------------------------------------+
| lane_data, lane_ctrl, against | in   | 3,600 / 500 | 6,097 | the specification's 3.5 ns, and 0.1 ns   |
| rx_clk at the pin             |      |             |       | for the port buffers in the strip        |
+-------------------------------+------+-------------+-------+------------------------------------------+
| every port in shift mode,     | both | 4,000 / 0   | 5,900 | the top's scan ports at 4.0 ns of the    |
| against scan_clk              |      |             |       | 10 ns period                             |
+-------------------------------+------+-------------+-------+------------------------------------------+

All figures are in ps.

The lane's own paths are a port buffer and a register, about 100 ps, so every
lane share leaves margin. The coefficient bus gets the largest top share
because it crosses the die in one cycle. If its estimate of 420 ps proves
wrong, the 6-cycle limit still leaves room for one pipeline register on the bus.

The top owns hold. The lane guarantees nothing beyond its own clock-to-output
(minimum output delay 0), and the top delivers inputs no earlier than 50 ps
after the mean clock arrival. The top therefore carries the SRAM's 55 ps hold
on the bank outputs, with its delay cells in the band.

The lane inputs are timed at the pin against rx_clk, which passes the strip
through a port buffer as the data do, so the minimum stays at 0.5 ns. With the
350 ps insertion limit of rx_clk this leaves about 130 ps of hold margin at the
lane's input registers.

Clocks
------

========== ===================================== ============ ============ ====================
clock      tree                                  insertion    skew         uncertainty (setup)
========== ===================================== ============ ============ ====================
core_clk   northeast port, clock mux, trunk to   < 595 ps     < 100 ps     30 ps
           the band centre, binary tree to the                flat
           eight partition pins
rx_clkN    south port, strip buffer, lane's own  < 350 ps     < 80 ps in   300 ps
           tree (receiver, elastic buffer write               the
           side)                                              partition
hclk       east port, clock mux, AHB registers   \-           \-           120 ps
scan_clk   northeast port, through both clock    \-           \-           100 ps
           muxes and, in each lane, the core_clk
           pin and the rx mux
========== ===================================== ============ ============ ====================

Hold uncertainty is 10 ps on every clock.

core_clk
~~~~~~~~

core_clk enters at the northeast corner but its heaviest loads are the eight
partitions along the south edge. The trunk runs from the clock mux to the
centre of the band (about 390 um Manhattan), then as a balanced binary tree
(centre, quarters, eighths) to the eight partition clock pins (about 280 um
from the centre to lane 0 or lane 7). Its repeaters are SLVT buffers
(BUFx16f) on M6 and M7 with double spacing, one every 120 um.

The tree from the centre to the eighths runs along the band, where the
buses between the partitions and the banks fill most of M6, and the global
router, which routes it in the same pass as those buses, moved its
horizontal runs to whichever row of M6 had room: up to 67 um north over
the banks and back on M5, a different row in each layout. The flow
therefore sets the route guides of these seven nets itself
(trunk_guides.tcl): each runs on the buffers' own row of M6 with a via
stack at each pin, and the guides are set again before every detailed
route. The router keeps a quarter of every layer in reserve, which leaves
room for them on that row.

Every other core_clk sink (top registers, lockup latches, the table, each
bank) is fed from a tap at or after the centre: a local tap at the centre
for the sinks within 100 um of it, and far taps on the eighths for the rest.
Any two registers then share at least the path from the port to the centre,
and the derate acts only on the branches. Each bank is balanced to its
partition's register arrival, not to the partition pin, because the lane's
registers launch its write data and capture its read data. The top's
registers are balanced to the same arrival: the taps' chains of delay
buffers are set on placement estimates in the tree stage and again on
global-route wires. The pins' arrival plus the lane's own mean insertion
(clock_insertion.tcl from the lane's run) gives that arrival.

The balance counts each sink's rising edge, and every buffer passes the
falling edge a little more slowly: at the local tap's leaves it comes 56 ps
after the rising edge at SS. The top's lockup latches open on the falling
edge, so the last stage of the layout (5_8_eco_clock, flow/tcl/fall_taps.tcl)
takes every falling-edge sink of a balanced tap (local, far and AHB) off that
tap's tree onto a tap of its own. The fall tap stands beside the first
buffer of the tap's delay chain and is fed from it; each cluster of its
sinks (25 um) has a leaf buffer beside it, with repeaters at most 50 um
apart on the way, and each leaf takes a chain of delay buffers until its
sinks' falling edge arrives with the tap's rising-edge sinks. The chains are
set with the new wires taken as ideal, 100 ps short of that arrival, and
lengthened by whole buffers on the extraction of their route. A detailed
route of an ECO stage can rip the trunk's nets up and lay them on the
signal layers; the stage after it (5_9_trunk_route) routes every net of the
trunk and the band tree with more than 10 um below M5 again, and fails if
one stays there.

This is the tree of top-route-7 and top-route-9. A fourth form, built in
top-route-10 and top-route-11 against the budget below, is described after
it; it is not in the flow.

Budget
^^^^^^

The budget below splits 595 ps of insertion and 100 ps of skew by stage at
SS with the 5% derate. The left column is top-route-9 as rebuilt by
make-signoff-3, read flat on its sign-off netlists and parasitics: late
arrival at the output of each stage, and the spread over the sinks of the
stage.

============================== ====================== =============== ==================
stage                          top-route-9            budget          spread budget
============================== ====================== =============== ==================
port, port buffer, clock mux   56.2 ps                55 ps           \-
and first trunk driver
trunk to the band centre       131.3 ps               130 ps          \-
centre to the partition pins   156.7 to 198.7 ps      110 ps          10 ps
(quarter, eighth, pin driver)  (42.0 ps spread)
partition's own tree, pin to   169.5 to 200.1 ps,     as built        30.6 ps
registers (lane-route-4)       mean 182.0 ps
top registers                  550.7 to 622.9 ps      lanes' mean     +/-10 ps
                               (one tree, 72.2 ps)
SRAM clock pins                547.8 to 597.9 ps      lanes' mean     +/-10 ps
falling edge after the rising  +34 ps at the pins,    \-              10 ps
edge                           +64 ps after the
                               delay chains
============================== ====================== =============== ==================

Insertion is then 55 + 130 + 110 + 200 = 495 ps at the latest partition
register, and the top's sinks and the SRAMs land inside the partitions'
span. The margin to 595 ps covers the extraction's difference from the
estimates that set the chains.

The pair that sets the skew is a late sink in one half of the tree and an
early one in the other, whose paths part at the centre. In top-route-9 it was
scan_lockup_4 (684.3 ps late, on its falling edge) against a register of
lane 1 (443.3 ps early): 241.0 ps of spread, less 19.5 ps of common path
credit up to the last trunk buffer ahead of the centre. For the budget, the nominal spread is
the partition's own 30.6 ps, 10 ps between the pins and 10 ps for the top's
sinks and latches beyond the partitions' span, about 51 ps. The derate acts
on the unshared paths, about 110 + 190 = 300 ps on each side of the pair
after the centre, so 0.05 x (300 + 300) = 30 ps after the common path
credit. 51 + 30 = 81 ps leaves 19 ps to the 100 ps limit.

So the stage that must shrink is the tree from the centre to the pins, from
157 to 199 ps to about 110 ps, with its spread from 42 ps to 10 ps, and with
it the spread of the top's own sinks, from 72 ps to the partitions' span.
The partition's tree stays as it is: its 30.6 ps spread fits, and a shorter
tree would take only 1 ps of derate off the skew for each 10 ps it saves.

Our own flat clock script checks these figures over top and partition
registers, because the sign-off command counts only the top's own registers.

The fourth form
^^^^^^^^^^^^^^^

The fourth form (commit cf0e616) kept the trunk's route and changed its
cells and the tree after the centre. Every driver of the trunk and the tree
was an SLVT inverter (INVx13), and every path from the mux to a partition
pin passed an even number of them, so that the rising and falling edges
arrive together; a buffer passes its falling edge more slowly, and the
falling edge matters at the lockup latches, which open on it. The tree's
inverters stood in the top's rows between the banks, on a line 12 um above
the banks' lower edge (a second line 4 um north of it for the quarters and
eighths), each driving one direction. Each eighth net drove one inverter
beside each of its two partition pins and one region driver beside each
pin. Every other core_clk sink joined the region of the nearest partition
pin, with a tap at the centroid of its sinks fed through a chain of
inverter pairs (far sinks on taps of their own), and each SRAM hung on its
region driver through a chain of inverter pairs. The chains were set on
placement estimates, on global-route wires, and on extracted wires in the
first and in the last ECO round.

Measured at detailed routing in top-route-10 (flat, SS, the flow's own
extraction):

============================== ============== ======================
stage                          budget         measured
============================== ============== ======================
port to the centre inverter    185 ps         184.3 to 192.6 ps
centre to the partition pins   110 ps         164 to 191 ps
spread of the partition pins   10 ps          25 to 41 ps
falling edge after the rising  10 ps          -10 to +2 ps
edge at the pins
top registers against the      +/-10 ps       up to 122 ps within one
partitions' mean                              region's tree
insertion                      495 ps         584.5 ps
skew                           81 ps          134.9 ps
============================== ============== ======================

The inverters keep both edges together, and the trunk keeps its share. The
tree from the centre to the pins does not: one inverter a direction (the
second form) came out as slow as one driving both directions, and a 160 nm
trunk was slower still. With the pins at 164 to 191 ps after the centre and
the partitions' own 30 ps spread, the partitions' registers alone give
about 100 ps of skew. This stage stays the one to shrink, together with the
region trees, whose leaves the tree builder left up to 122 ps apart where a
few sinks stood far from the rest. In the third form the far sinks' own taps
brought that region to 42 ps, but the half-way inverters did not shorten the
band tree: on the band, 79 um of M6 takes 31 to 48 ps a stage, against 15 to
28 ps for 78 um of the trunk along the north edge, since the band carries
every bus between the partitions and the banks. The next layout has to give
the tree's horizontal runs a quieter route, or move them off the band.

In top-route-11 the tree stands on a line above the banks. On the west half
each net then ran on M6 from its driver and the four pins came within
0.7 ps of each other, 138 ps after the centre (the budget's 110 ps is still
not met); on the east half the router again took nets north of the line,
and the east pins came 22 to 38 ps later (38 to 91 ps with a second line).
Insertion at detailed routing fell to 585.6 ps; skew stayed at 157.1 ps.
The ECO rounds then undid each balance: every full route moves the tree's
wires, and the pins, set within 5 ps, stood up to 30 ps apart after the
next route. The skew that the budget allows needs two things that this
layout does not have: tracks of the tree's own on the east half, set
before the signal nets are routed, and tree wires that the ECO rounds'
routes keep.

After its ECO rounds and sign-off the best layout of this form
(top-route-11) reached 625.0 ps and 144.9 ps, and missed setup, hold, slew
and IR drop where the tree of top-route-9 met them, so the flow keeps the
tree of top-route-9. For any later form, the budget's limit is this: with
the pins equal, the partitions' own registers give about 90 ps of skew
(89.6 ps on top-route-11's west half at detailed routing), which leaves
about 10 ps for the pins' spread and the top's sinks. The partition's own
tree, taken above as it was built, is then the stage to shorten as well.

On the layout with the mended RTL and the fall taps (top-route-16), flat at
SS on sign-off's parasitics, core_clk's insertion is 550.4 ps, inside its
595 ps, and its skew 116.6 ps. The partitions' registers span 414.2 to
531.3 ps, the top's own registers 422.5 to 550.4 ps, its lockup latches
open at 502.1 to 522.0 ps (late), and the SRAM clock pins span 422.2 to
531.4 ps. The worst pair is u_frame_seq/solve_pending, a register on the
local tap, 550.4 ps late, against the lane register
u_lane1/u_deskew/write_pointer[4], 414.2 ps early; their paths part at the
trunk's drop ahead of the centre.

Split by sink group on the layout of release 1.1 (runs/skew-split-1.rst),
the partitions' rising-edge registers alone gave 78.4 ps of skew and with
their lockup latches 104.6 ps, since the lanes' latches open on the falling
edge too. What the skew still needs:

============================== ====================== ==================
stage                          top-route-16           aim
============================== ====================== ==================
partitions' sinks, late        522.7 to 531.3 ps      522.7 to 530 ps
top registers, early to late   422.5 to 550.4 ps      inside the lanes'
                                                      span
SRAM clock pins                422.2 to 531.4 ps      inside the lanes'
                                                      span
top lockup latches, late       502.1 to 522.0 ps      inside the lanes'
                                                      span (met)
skew                           116.6 ps               about 80 ps
============================== ====================== ==================

The partition's own tree, with its lockup latches, and the spread of the
top's local tree are the stages to shorten; a tree that passes both edges
alike (inverter pairs, as the fourth form had) would serve the lanes'
latches as the fall taps serve the top's.

rx_clkN
~~~~~~~

Each rx_clkN pin sits on the south edge below its partition, and its tree
serves only that lane's receiver and the write side of its elastic buffer. The
strip buffer and the lane's tree share the 350 ps insertion limit, and the 80
ps skew limit applies inside the partition. In shift mode test_mode selects
the lane's core_clk pin for this tree, so one shift clock reaches every
register.

Power
-----

==================== =================================================== ==============
level                grid                                                IR drop share
==================== =================================================== ==============
dps_lane             M1 and M2 rails, M5 and M6 straps, pins on M6       1.0% (6.3 mV)
horcajo_dps          M7 straps landing on the partition pins, M8 and M9  2.0% (12.6 mV)
                     straps, fed from bumps on M9
==================== =================================================== ==============

The drops of the two levels add, so the specification's 3% per rail is shared
as above. Each rail (VDD and VSS) is held to its share separately.

The bump pitch follows from the power density. This estimate is ours and is
replaced by the sign-off power figure once the workload runs:

========= ============================================================ =========
part      basis                                                        estimate
========= ============================================================ =========
clock     40,000 registers x 1.5 fF x (0.63 V)^2 x 1 GHz                24 mW
logic     178,000 cells x 1.0 fF x 0.1 activity x (0.63 V)^2 x 1 GHz    7 mW
leakage   SS, 100 C, assumed                                            3 mW
banks     8 x 2 mW                                                      16 mW
table     the specification's figure                                    4 mW
total                                                                  54 mW
========= ============================================================ =========

This is 86 mA per rail at 0.63 V, 0.80 uA/um2 averaged over the die. A
partition draws about 4.0 mW over 5,020 um2, 1.3 uA/um2, and we size the bumps
for that density.

We treat M8 and M9 together as one sheet per rail. Each rail's straps cover a
quarter of each layer, so with M9's 0.4 ohm per square the sheet is 1.6 ohm per
square, and the grid script must give each rail at least that coverage. A bump
feeding a uniform load J out to radius R through a sheet R_s drops

::

   dV = (R_s J R^2 / 2) (ln(R / r0) - 1/2)

where r0 = 2.5 um is the radius of the bump's via array. With VDD and VSS bumps
alternating on a square grid of pitch P, each rail has one bump per 2P^2, so
R = 0.80 P.

- P = 63 um: R = 50.3 um, dV = 6.6 mV (1.04%).
- P = 69.5 um: R = 55.6 um, dV = 8.4 mV (1.33%). This leaves 4.2 mV of the
  top's share for M7 and the vias down to the partition pins.
- P = 94.5 um: dV = 17.2 mV (2.7%), over the top's whole share.

The die height of 208.7 um divided into three rows gives P = 69.57 um. Nine
columns fit with their pads inside the die, so the bumps sit at

::

   x = 34.3 + 69.57 i   (i = 0 .. 8)
   y = 34.8 + 69.57 j   (j = 0 .. 2)

with VDD where i + j is even (14 bumps) and VSS where it is odd (13 bumps).
Each bump has a 16 um pad, and the flow gives sign-off every M9 strap of the
bump's net under the pad as a feed point (make bump-sources, which writes the
power sources of the top's sign-off configuration from the routed database).

With the lanes at their own bench's 12.36 mW the top read 2.10% on the grid
above (top-route-11), with its worst drop behind the table. M7 straps every
5.4 um instead of 10.8 um and a grid of M5 straps every 1.35 um over the
table brought it to 1.94% (make-signoff-4). In that run core_clk came 28 to
53 ps later at the quarters, which we first put down to the denser M7; the
global route's guides show otherwise: in neither layout did the centre net
use M7 at global route, and its extra 141 um of M5 came from the row of M6
that the router chose in the band (core_clk above). With the tree's guides
set by the flow the grid stays as it is.

Resets and crossings
--------------------

Resets, their minimum lengths and what each leaves alone are given in the
interface specification. The crossings use four schemes:

========================= ================== ================================================
scheme                    wrapper            used for
========================= ================== ================================================
two-flop synchronizer     dps_sync2,         flush requests and flush done of each elastic
                          dps_sync2_nr       buffer, status levels between domains
Gray pointer              two-flop wrapper   write pointer (rx to core) and read pointer
                          per bit            (core to rx) of each elastic buffer, 16 buses
handshake, held data      dps_sync2 on       configuration (copied continuously), event
                          request and        counters (to hclk within 64 hclk cycles),
                          acknowledge        coefficient window accesses
reset synchronizer        dps_reset_sync     core_rst_n at the northeast corner, rx_rst_nN
                                             in each lane, hresetn at the east edge
========================= ================== ================================================

Every crossing and asynchronous input has set_max_delay of at most 0.8 ns with
-ignore_clock_latency and a hold false path. Held data stay stable from
request to acknowledge, so the bound only has to keep them settled within one
receiving cycle. On the Gray buses the bound is not enough, because two bits
that arrive in different cycles of the reader give a value that is neither the
old nor the new pointer. Each Gray bus must therefore keep its datapath delay
under 800 ps and its bit-to-bit skew under 150 ps, which our own report
measures at SS and FF.

The lanes' core_rst_n is not a crossing. The top synchronizes core_rst_n once
and pipelines it to every lane in core_clk registers, and the lane registers it
again at its pin.

Every register has a synchronous reset or none, except the reset synchronizers,
because the ASAP7 scan flop has no asynchronous reset. A synchronizer's output
that asserts between clock edges reaches the loads of a synchronous reset in
different cycles, so the rx and AHB synchronizers, whose outputs feed only
synchronous resets, take the assertion on the next edge through a second
stage without a clear. The core synchronizer keeps its asynchronous output,
which feeds the first flop of the core reset pipeline and the m_axis_tvalid
gate.

Scan
----

- Synthesis maps registers to DFFHQNx1. After floorplan the scan stage swaps
  them to SDFHx1 and stitches the chains by placement. SDFHx1 has only a QN
  output, so the chains invert and the shift simulation must expect it.
- dps_lane has four chains (scan_in[3:0] to scan_out[3:0]). The top has eight
  scan ports, and top chain k enters lane k at scan_in[0], runs through the
  lane's four chains in series (the top's RTL connects scan_out[j] to
  scan_in[j + 1]), and then through a lockup latch beside the lane's last
  chain output and an eighth of the top's own registers to scan_out[k]. The
  scan shift simulation on the placed levels traced 5,329 scan flops in each
  lane and chains of 5,601 or 5,602 at the top, about 56 us per load at 100
  MHz.
- In shift mode scan_en = 1 and test_mode = 1 by case analysis, and in func
  mode both are 0. scan_en is also the clock gates' test enable.
- Where a chain passes between the lane's core and rx trees a lockup latch
  (DLLx1) is inserted. In shift mode both trees hang from the core_clk pin but
  have different insertion, and the latch gives the later stage half a cycle.
- No chain ends on a synchronizer's first stage, so that stage drives only its
  second stage.
- Reset synchronizer stages with a clear stay off the chains. They need an
  asynchronous assert, and shifting through them would reset the logic behind
  them during a load. The second stage of the rx and AHB synchronizers has no
  clear and is a scan flop like any other.

Placement rules
---------------

The placement rules follow the design review table (findings R7 and R8). We
decided:

- Every gap next to a partition is at most 10 um. The lane port buffers that
  sign-off requires at each top port go in the 10 um strip. The band of 10 um
  takes the clock tree and the short control wires, and the wide buses move
  over the bank row instead.
- The stock tap insertion skips rows shorter than 14 um beside a macro, which
  covers every channel, the strip and the band. Our own script taps these rows.
- All partitions are placed R0, so the partition's pins, grid and tree are the
  same in every instance. Banks and the table are placed MY with their pins
  facing east.
- The CI floorplan check measures every gap next to a partition, the pin edges
  and layers, the macro orientations, the routing layers and the utilization on
  the placed top.
- No core_clk sink is tapped before the band centre, so any two clock paths
  share the whole trunk.

RTL freeze
----------

The RTL is frozen at commit 50f905d. Its last changes came from the first
full sign-off runs: the design's own assertions in the coefficient table and
the elastic buffer now arm only after four reset cycles in a row, because gate
simulation from random and all-ones starts fired them before any reset had
acted. Both routed levels of the first full pass (runs lane-route-2 and
top-signoff-1) are built from this RTL. The misses that these runs left open
are in the constraints and the layout, not in the RTL. After the freeze an RTL
change needs a reason from a report, a review or a failing test, written in
its commit.
