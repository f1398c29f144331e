horcajo-dps integration notes
=============================

horcajo_dps is one depth slice of the camera processor. It receives eight
serial lanes from the SPAD sensor, adds their photon counts into eight
accumulator banks over frames of up to 2,048 subframes, solves every pixel of
its 64 x 32 tile at frame end and sends the results on AXI4-Stream. Software
reaches its registers and its coefficient table over AHB-Lite. The slice is
hardened as one block of 625.1 x 208.7 um with eight dps_lane partitions, the
eight banks and the coefficient table inside, and the die carries eight such
blocks. These notes give what chip integration needs beyond the interface
specification, which defines every port and register.

Hand-off views
--------------

``make views`` builds the views of both levels into build/views/LEVEL:

================================ ===============================================
file                             contents
================================ ===============================================
LEVEL.gds                        layout, cells merged in (the SRAM cells are
                                 empty, because the kit has only their abstracts)
LEVEL.lef                        abstract, pins on their edges, every routing
                                 layer that the level uses blocked
LEVEL_SS.lib, _TT.lib, _FF.lib   timing models, one corner written per session
LEVEL.v                          routed netlist, without supplies
LEVEL.spef                       parasitics extracted with OpenRCX
LEVEL.func.sdc, LEVEL.shift.sdc  constraints of each mode as timed on the
                                 routed level, port budgets resolved
================================ ===============================================

The timing models are written from the functional constraints without
set_driving_cell, so no arc carries the clock port's driver. Every figure that
rests on the SRAMs rests on their typical-only views, which the constraints
derate by 10%, and is an estimate. ``make views-load`` reads the views of both
levels back at SS and FF in both modes and ends with PASS or FAIL for each.

Outline
-------

The block is a stack of rows. From south to north:

============== =========== ====================================================
row            height (um) contents
============== =========== ====================================================
strip          10          port buffers of the lane ports
partition row  100.71      u_lane0 to u_lane7 (69.12 um wide, R0), lane 0
                           westmost, 10 um channels and 1 um at the west and
                           east edges
band           10          core_clk trunk, seq_* and coef_bin wires
bank row       84.0        u_bank0 to u_bank7 (16.72 x 84.0 um, MY) at the west
                           end of each partition's footprint, u_coef (33.25 x
                           46.8 um, MY) east of u_bank3 at the top of the row
north margin   4
============== =========== ====================================================

The width is 8 x 69.12 + 7 x 10 + 2 x 1 = 624.96 um, which the floorplan
rounds up to 625.104 um on the 0.432 um grid. The height is 10 + 100.71 + 10
+ 84.0 + 4 = 208.71 um, a whole number of 0.27 um rows. The partitions and the
banks set the outline, and the top's own cells fill little of the space around
them.

=============================== ========================== ============ ==============
figure                          value                      limit        run
=============================== ========================== ============ ==============
die at placement                625.1 x 208.4 um, 3.00:1   about 3:1    top-place-1
die area, routed                130,465 um2                131,000 um2  top-route-7 
cells and macros                71,336 um2, 55%            \-           top-route-7
gaps next to a partition        10 um, 1 um at the edges   12 um        top-place-1
=============================== ========================== ============ ==============

top-place-1 was built on the partition of lane-place-1, which was 100.44 um
high. The routed partition is 100.71 um high (6,961 um2 in lane-route-4), so
the routed top is 625.1 x 208.7 um, which its die area and its bump pitch of
69.57 um both show. The limit is the locked sign-off goal of the top.

Signals route on M2 to M7 and clock nets on M5 to M7. The trunk has a rule of
double spacing on every layer at the layers' minimum width, since the width
tables of M6 and M7 allow no width between 32 and 160 nm. The partitions'
abstracts block M1 to M6, so M7 is the only signal layer over a partition.
The SRAM obstructions stop at M4, and the coefficient bus and the result buses
cross the bank row on M5 to M7.

M8 and M9 carry no signal of the block. They hold its supply sheet (below),
whose straps cover half of each layer, and the block's supply pins are on M9.
The plan (Power) takes both layers as the block's own. Whether the abstract
leaves the gaps between the straps open to the chip is not checked, because
``make views`` has not been run on the routed top.

Pins
----

Every signal pin is on M5 (north and south edges) or M4 (east edge), at least
two tracks from the next.

====== ======================================================= ========= ===== =========================================
edge   ports                                                   pins      layer place
====== ======================================================= ========= ===== =========================================
south  rx_clkN, rx_rst_nN, laneN_data[31:0], laneN_ctrl        35 a lane M5    under partition N, x = 1 + 79.12N to
                                                                               70.12 + 79.12N um
north  core_clk, scan_clk, core_rst_n, test_mode, scan_en      5         M5    the last 20 um at the northeast corner
north  m_axis_tdata[63:0], m_axis_tvalid, m_axis_tready,       85        M5    from a quarter of the width (156 um) to
       m_axis_tlast, m_axis_tuser, frame_sync, scan_in[7:0],                   the clock entry
       scan_out[7:0]
east   ahb_* (93 pins), hclk, hresetn, irq                     96        M4    above the partition row, y = 120.7 um
                                                                               to the north edge
====== ======================================================= ========= ===== =========================================

The east pins stay above the partition row because lane 7's partition leaves
only the 1 um edge margin beside it. In top-route-1 the pins spread over the
whole east edge, and global routing overflowed on the AHB nets there.

Power
-----

VDD and VSS reach the block on M9. The grid of the top:

====== ========== ================= ==================================================
layer  width (um) pitch of one rail use
====== ========== ================= ==================================================
M1, M2 0.018      0.54              rails of the top's rows
M5     0.12       5.4               top's rows, stop at the partitions, join the
                                    SRAMs' M4 supply pins
M6     0.288      5.4               top's rows, stop at the partitions
M7     0.544      10.8              cross the whole block, land on the partitions'
                                    M6 supply pins
M8     1.6        6.4               supply sheet, each rail a quarter of the layer
M9     1.6        6.4               supply sheet and supply pins, a quarter of the
                                    layer for each rail
====== ========== ================= ==================================================

The bump grid of the plan (Power) has a pitch of a third of the block height,
69.57 um on the routed top, with nine columns and three rows of 16 um pads.
The bumps sit at x = 34.27 + 69.57 i and y = 34.79 + 69.57 j um (i = 0 to 8,
j = 0 to 2), VDD where i + j is even (14 bumps) and VSS where it is odd
(13 bumps). ``make bump-sources`` writes the feed points from the routed
database into signoff/horcajo_dps.sources.toml. Every M9 strap of a bump's net
under its pad is a feed point, 37 for VDD and 36 for VSS in top-route-7.

Static drop:

=================== ========================================= ========= ==============================
rail                drop                                      limit     run
=================== ========================================= ========= ==============================
VDD, top            1.92% (13.5 mV)                           2.0%      top-route-7
VSS, top            1.62% (11.3 mV)                           2.0%      top-route-7
dps_lane            0.33% VDD, 0.38% VSS                      1.0%      lane-route-4
both levels         2.25%, the lane's drop and the top's VDD  3%        lane-route-4 and top-route-7
                    drop added
=================== ========================================= ========= ==============================

The worst drop lies at the coefficient table. The top's figures are estimates,
because they rest on the partitions' abstracts and on the fixed powers that the
sign-off configuration gives the SRAMs (2 mW a bank, 4 mW for the table).
Sign-off's power figure for the block is 112.3 mW on the workload at TT, with
each partition at the 7.57 mW of its own run (top-route-7). The analysis
covers the block only, from the feed points down, so the chip's own drop above
M9 adds to it.

Clocks
------

============ ============================= ============ ==================
clock        port                          period       uncertainty,
                                                        setup / hold
============ ============================= ============ ==================
core_clk     core_clk, northeast corner    1.000 ns     30 / 10 ps
rx_clkN      rx_clkN, south, under lane N  9.997 ns     300 / 10 ps
hclk         hclk, east edge               4.000 ns     120 / 10 ps
scan_clk     scan_clk, northeast corner    10.000 ns    100 / 10 ps
============ ============================= ============ ==================

rx_clkN is timed at 9.997 ns, the period of a lane at +300 ppm. scan_clk is
defined in shift mode only, and the other three in functional mode only.

core_clk enters at the northeast corner. A trunk of SLVT BUFx16f repeaters runs
from the clock mux along the band between the partitions and the banks to the
centre of the block, and a balanced tree takes it on to the eight partition
clock pins. The top's own core_clk sinks hang on a tap at the centre, except
those more than 100 um east or west of it, which take a tap on the nearest
eighth of the trunk. Each tap and each SRAM clock pin has a chain of delay
buffers, so that the top's registers and SRAMs arrive with the partitions'
registers. The insertion that the chip sees is therefore the latency from the
core_clk pin to the registers, which the timing models carry in their arcs.

rx_clkN reaches only lane N's receiver. hclk and scan_clk enter through the
clock entry's muxes. The AHB registers hang on a tap of their own at their
centroid. In shift mode (test_mode = 1) scan_clk drives every tree.

The timing models are written from the routed level with its parasitics and
propagated clocks. Each clock pin has min_clock_tree_path and
max_clock_tree_path arcs, the earliest and latest arrival at the registers,
and the setup, hold and clock-to-output arcs are counted from the clock port,
so they include its insertion. The chip's tree is balanced against these
arcs, and the hand-off SDC of each mode gives the port budgets below.

Measured figures
~~~~~~~~~~~~~~~~

These figures are from run top-route-9, flat over both levels at SS with the
derates (the flat-clocks check on that run's netlists and parasitics), except
the shift-mode row, which is the tree stage's estimate on placement RC.

================== ===================== ==================== ================== ==============
clock, from port   sinks                 insertion            skew               limit
================== ===================== ==================== ================== ==============
core_clk           partition registers   573 to 623 ps        222 ps over both   595 ps, 100 ps
                                                              levels
core_clk           top's registers       up to 684 ps
core_clk           SRAM clock pins       up to 598 ps
rx_clkN            lane N's registers    145.6 to 147.6 ps    24.9 to 25.1 ps    350 ps, 80 ps
hclk               AHB registers         546 to 728 ps        \-                 \-
scan_clk (shift)   AHB and core          543 and 534 ps from  \-                 \-
                   registers             the clock muxes
================== ===================== ==================== ================== ==============

The core_clk insertion and skew are both open (signoff/pending). The latest
sinks are lockup latches, measured on their falling edge. Lanes 3 to 5 are
late where two taps of the top's own sinks stand about 50 um from the trunk
and stretch its nets, and the top's registers sit about 40 ps after the
lanes' (traced in runs/top-route-7.rst, whose tree top-route-9 keeps).

Port budgets and constraints
----------------------------

Port delays count from the mean clock arrival at the block's registers. The
SDC takes as reference the clock pin of the register nearest the mean at every
corner, and the hand-off SDC names that pin. The lane words are the exception,
as they are specified at the pin against rx_clkN at the port. Every input is
driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF. Cells and wires
are derated by 5% early and late, and the SRAMs by 10% because they have a
typical view only.

Functional mode (times in ps):

=============== ================================== ======== =========== =========== ==========================================
interface       ports                              clock    input       output      reason
                                                            max / min   max / min
=============== ================================== ======== =========== =========== ==========================================
lane words      laneN_data, laneN_ctrl             rx_clkN  3,500 / 500 \-          the sensor's window after the rx_clkN
                                                                                    edge at the pin (interface specification,
                                                                                    Lane stream)
lane reset      rx_rst_nN                          rx_clkN  0           \-          makes the lane view's check on its
                                                                                    reset pin count (exceptions below)
stream          m_axis_tready                      core_clk 450 / 0     \-          sign-off limit of the top
stream          m_axis_tdata, m_axis_tvalid,       core_clk \-          450 / 0     sign-off limit of the top
                m_axis_tlast, m_axis_tuser
frame sync      frame_sync                         core_clk \-          550 / 0     sign-off limit of the top
scan            scan_in[7:0], scan_out[7:0]        core_clk 450 / 0     450 / 0     the ASAP7 scan flop's Liberty times SI
                                                                                    whatever SE holds, so scan paths exist
                                                                                    in functional mode (top-place-1)
AHB-Lite        ahb_* inputs, hresetn              hclk     2,000 / 0   \-          half the hclk period. hresetn is
                                                                                    released on an hclk edge, and the
                                                                                    register file resets on the port
AHB-Lite        ahb_hrdata, ahb_hreadyout,         hclk     \-          2,000 / 0   half the hclk period
                ahb_hresp, irq
core reset      core_rst_n                         \-       \-          \-          asynchronous, bound only
=============== ================================== ======== =========== =========== ==========================================

Shift mode (times in ps):

=============== ================================== ======== =========== =========== ==========================================
interface       ports                              clock    input       output      reason
                                                            max / min   max / min
=============== ================================== ======== =========== =========== ==========================================
every input     all but scan_clk, test_mode,       scan_clk 4,000 / 0   \-          4.0 ns of the 10 ns shift period (plan,
                scan_en and the resets, the                                         Port budgets of dps_lane)
                unused clock ports included
every output    all                                scan_clk \-          4,000 / 0   as above
resets          core_rst_n, hresetn, rx_rst_nN     \-       \-          \-          asynchronous, bound only
=============== ================================== ======== =========== =========== ==========================================

Exceptions
~~~~~~~~~~

No mode has a multicycle path. The functional constraints hold these
exceptions, each with the reason that its SDC comment gives:

- ``set_case_analysis 0`` on test_mode and scan_en. Functional mode holds the
  scan controls low, so the clock entry selects core_clk and hclk and the
  clock gates follow their functional enables.
- ``set_max_delay 800 -ignore_clock_latency`` and ``set_false_path -hold``
  from hclk to core_clk. Register and counter transfers use request and
  acknowledge handshakes with held data, and the bound keeps the held data
  and its request within one core cycle of each other.
- The same pair from core_clk to hclk, for the acknowledges and the copied
  counters that return the same way.
- ``set_max_delay 800 -ignore_clock_latency`` and ``set_false_path -hold``
  from core_rst_n. It is asserted asynchronously and released through the core
  reset synchronizer of the clock entry, so only a bound on its wire is needed.
- ``set_max_delay 800 -ignore_clock_latency`` and ``set_false_path -hold`` to
  the partitions' rx_rst_n pins. rx_rst_nN goes straight to its lane, which
  synchronizes it. The lane's timing view turns the lane's own bound on that
  pin into a check against rx_clk, so the port is given its lane clock (input
  delay 0 on rx_clkN) to make that check count, and the bound ends at the pin.

The shift constraints hold two:

- ``set_case_analysis 1`` on test_mode and scan_en. Shift mode selects
  scan_clk for the core and AHB trees (each lane then takes its core_clk pin
  for its rx domain) and holds every scan flop on its scan input, with the
  clock gates open.
- ``set_max_delay 800 -ignore_clock_latency`` and ``set_false_path -hold``
  from core_rst_n, hresetn and rx_rst_nN. The resets are asserted
  asynchronously and released through the reset synchronizers of the clock
  entry and of each lane in every mode, so in shift mode too they take no
  input delay, only a bound on their wires.

The partitions' constraints add three, which their timing views carry:

- In functional mode, an 800 ps bound with ``-ignore_clock_latency`` and a
  hold false path between rx_clk and core_clk in both directions. The elastic
  buffer's pointers and its flush handshake cross through synchronizers, and
  the bound keeps each Gray bus inside one core cycle so that its bits stay
  within one step of each other. Each Gray bus must also keep its delay under
  800 ps and its bit-to-bit skew under 150 ps, which the Gray bus report
  measures.
- In both modes, an 800 ps bound and a hold false path from the lane's
  rx_rst_n pin, which its own reset synchronizer releases.
- In shift mode, ``set_false_path -hold`` into the D pins of the elastic
  buffer's synchronizer first stages. These stages are on no chain and feed
  only their second stages, which load their scan inputs while scan_en is 1,
  so their hold check guards nothing. Left in, the shift-mode hold repair put
  up to 260 ps of delay on read pointer bits (skew 258.6 ps at SS against the
  Gray bus limit of 150 ps). Setup stays timed.

Partition pins
~~~~~~~~~~~~~~

Inside the block every partition port except the clocks and rx_rst_n is
registered at its pin. The partitions' functional constraints give the
partition's share of each path as follows (times in ps, from the mean core_clk
arrival at the lane's registers). The plan (Port budgets of dps_lane) derives
the top's share.

=========================================== ====== =========== ====================
ports                                       dir    max / min   clock
=========================================== ====== =========== ====================
seq_*, res_pop, core_rst_n, scan_in         in     600 / 50    core_clk
bank_rdata                                  in     450 / 50    core_clk
coef_data, coef_valid                       in     700 / 50    core_clk
seq_*, res_*, coef_bin, coef_req, scan_out  out    600 / 0     core_clk
bank_addr, bank_ce, bank_we, bank_wdata     out    400 / 0     core_clk
lane_data, lane_ctrl                        in     3,600 / 500 rx_clk at the pin
every port in shift mode                    both   4,000 / 0   scan_clk
=========================================== ====== =========== ====================

Resets
------

The interface specification (Resets) defines three resets:

=========== ========================= =================== ================================ ================================
reset       kind                      minimum length      clears                           stays
=========== ========================= =================== ================================ ================================
core_rst_n  asynchronous assertion,   32 core_clk cycles  the core domain, every elastic   AHB registers, rx sides, bank
            synchronous release                           buffer through its flush         contents
                                                          handshake
rx_rst_nN   asynchronous assertion,   5 rx_clkN cycles    lane N's receiver and both sides everything else
            synchronous release                           of its elastic buffer
hresetn     asynchronous assertion,   8 hclk cycles       AHB registers, the hclk side of  the core side's configuration,
            released on an hclk edge                      every crossing                   event counters
=========== ========================= =================== ================================ ================================

Each clock must run during its reset for the minimum length. core_rst_n is
synchronized once in the clock entry at the northeast corner and reaches the
lanes through a pipeline of core_clk registers. Each lane synchronizes its own
rx_rst_nN. The register file resets on the hresetn port itself, and the hclk
side of each crossing resets through the AHB reset synchronizer from the next
rising hclk edge, also when hresetn was asserted while hclk was stopped.

The block guarantees the following after each reset:

- core_rst_n. m_axis_tvalid is low during the reset and until the next
  frame's first result. The event counters are cleared. The core side reloads
  its configuration from the AHB registers and stays in resync until the
  reload is complete, and STATUS bit 0 (core ready) reports it. A coefficient
  access gets an ERROR response until then, while register accesses are
  served. The next frame starts at its subframe 0, which overwrites the bank
  contents.
- rx_rst_nN. Lane N's words are ignored until the flush handshake of its
  elastic buffer completes, at most 16 core cycles plus 4 rx_clkN cycles after
  the reset ends. Its packets in flight are lost and their positions
  zero-filled. A lane whose rx_clkN stays stopped stays in flush, and the
  release deadline zero-fills its positions.
- hresetn. The register file takes hresetn at the next rising hclk edge: from
  the first hclk edge of the reset, ahb_hreadyout is 1, ahb_hresp OKAY and irq
  low; before that edge they keep their values. Transfers are ignored, and a
  transfer in the first cycle after the reset is served. The registers read
  their reset values while the core side runs on with its last configuration
  until CTRL or SUBFRAMES is written again. The event counters are not cleared.

The specification sets no order between the resets, and each may be applied
alone. At power-up we apply them as follows:

1. Assert all resets with the supply. The assertions are asynchronous and need
   no clock.
2. Start core_clk and hclk, and each rx_clkN as its link comes up, and hold
   every reset for its minimum length with its clock running.
3. Release hresetn on a rising hclk edge. The AHB registers then hold their
   reset values (CTRL.enable = 0, SUBFRAMES = 0x7FF), and the hclk side of the
   configuration crossing runs, which the core side's reload needs.
4. Release core_rst_n, and wait for STATUS bit 0 before any coefficient
   access.
5. Release each rx_rst_nN once its rx_clkN runs.
6. Write SUBFRAMES and the coefficient table, then set CTRL.enable. The
   sequencer leaves resync with the first packet at subframe 0, packet 0 that
   a lane holds, and frame_sync is high for 16 core cycles when resync starts
   and when each frame's first position is released.

In shift mode every reset is held inactive. The reset synchronizers are on no
chain, so a load does not reset the logic behind them.

Sensor lanes and the stream
---------------------------

The sensor side must keep to the sender rules of the interface specification
(Lane stream). In summary:

===================== =========================================================
rule                  value
===================== =========================================================
lane clock            100 MHz +/-300 ppm, each lane on its own recovered clock
input window          0.5 to 3.5 ns after the rx_clkN edge at the pin, sampled
                      on the next rising edge
words                 one 32-bit word and a control flag per rx_clkN edge, at
                      most one data word per cycle
packet                SOP, exactly 32 data words and EOP, at least 34 rx_clkN
                      cycles
padding               SKIP or IDLE anywhere, inside packets too, dropped before
                      the elastic buffer
skew                  within 12 words between any two lanes at every point of a
                      frame, drift included
reference             all eight lanes sent from one reference
===================== =========================================================

The sensor pads each lane with SKIP or IDLE so that the skew does not grow, so
a lane whose recovered clock runs 300 ppm fast carries more padding. It may
start a frame at any time, and it may wait for frame_sync or run freely. A lane
that stops does not stall the others. The sequencer releases each position 150
core cycles after the first lane holds it and zero-fills the lanes that do not.
If no lane holds the expected position within 2,048 core cycles of the
previous release, the frame is aborted, which lets the sensor leave a gap of
up to about 1,700 core cycles between two packets of a frame (plan, Gap
timeout).

On the stream, tready never stops accumulation. m_axis_tready may be low for
at least 128 core cycles in total per frame, in any pattern, and no result is
lost (the pause budget of 16 held solve slots). When the budget is spent, the
rest of the frame's results are dropped, m_axis_tvalid stays low until the
next frame's first pixel, DROPPED_FRAMES counts the frame and
IRQ_STATUS.results_dropped is set. The next frame starts with m_axis_tuser.
m_axis_tvalid and m_axis_tdata hold while tready is low.

Run skew-long-1 covers frames of 2,048 subframes at +/-300 ppm. It ran the RTL
in three cases of four such frames each, lane 0 at +300 ppm and lane 7 at
-300 ppm in one of them, and the receiver saw up to 11.99 words of skew. In
every case all 16,777,216 words were accounted for, none lost, duplicated or
misplaced, and no result differed from the reference. That run keeps tready
high and has no reset, lane stop or packet error. The testbench's backpressure
run covers tready stalls within and beyond the budget (design review, row C5),
and its skew_ppm run covers 12 words of skew at +/-300 ppm over two-subframe
frames (row C2). In top-route-7 the bench gave 12 words of lane skew and no
word lost.

Test
----

Eight scan chains run from scan_in[N] to scan_out[N]. Chain N enters
partition N at its scan_in[0], runs through the partition's four chains in
series, as the RTL connects them, and then through about an eighth of the
top's own flops to scan_out[N]. Every scan flop is an SDFHx1, whose only output
is QN, so a chain inverts once per flop, and lockup latches stand where a chain
passes from one clock tree to another, the first of them between the
partition's last chain output and the first of the top's flops, beside that
flop and on the top's tree. Every chain begins and ends on core_clk
registers, and the AHB registers take the middles of chains 3 to 5. Shift at
100 MHz on scan_clk with test_mode and scan_en at 1, and the resets held
inactive.

=================================== ======== ========== =========================
port                                shift    functional note
=================================== ======== ========== =========================
test_mode                           1        0          static, selects scan_clk
                                                        in the clock entry and
                                                        the core_clk pin for each
                                                        lane's rx domain
scan_en                             1        0          also the clock gates'
                                                        test enable
scan_clk                            10 ns    unused
core_rst_n, hresetn, rx_rst_nN      1        \-         held inactive
core_clk, hclk, rx_clkN             unused   running
=================================== ======== ========== =========================

Only the shift mode is constrained, and capture with scan_en at 0 has no
constraints of its own.

================= ======= =========================================== ==============
level             chains  scan flops                                  run
================= ======= =========================================== ==============
horcajo_dps       8       44,810 over both levels: chain N holds the     top-route-15
                          5,329 flops of partition N and 272 of the
                          top's (273 in chains 3 and 7)
dps_lane          4       5,329: 1,332 a chain, 1,333 in chain 3       lane-route-5
================= ======= =========================================== ==============

At 100 MHz a load of 5,602 flops takes about 56 us. Every chain shifts on the
routed netlists (scan-shift-top on top-route-15, 8 of 8 chains), and shift-mode hold passes at
every corner in sign-off.

Open items
----------

This list is that of run top-route-16 on the lane of lane-route-5. Paths
through the SRAMs are estimates.

============ ========================================== ================================= ==============
check        item                                       figure (top-route-16)             limit
============ ========================================== ================================= ==============
flat-clocks  core_clk skew over both levels             116.6 ps at SS                    100 ps
             levels
mutants      dps_lane's mutants (lane-route-5)          25 of 30 caught                   26
============ ========================================== ================================= ==============

Sign-off at the top passes every check but levels (the lane's mutant row),
timing each lane by its timing view: setup +13.9 ps at SS, hold +6.0 ps at
FF. Flat timing of the same database passes in both modes at SS and FF
(setup +14.8 ps, hold +4.2 ps). core_clk's insertion across the levels,
550.4 ps, is inside its 595 ps.

The lane's timing view (dps_lane_SS.lib and the other corners) reads the
paths across its pins better than the lane does. Each input has one setup
and one hold value, which hold for a zero input transition, each output has
one late arc, and the view carries none of the lane's derates. On
top-route-7 the view read setup at u_lane7/seq_sol 73 ps better than flat
timing, where the top's wire reached the pin with 157 ps of slew, and hold at
u_merge/data_in[203] 24 ps better. A parent that times the lane by its view
should keep the slew at the lane's inputs low, allow about 25 ps of hold on
registers that capture from the lane's outputs, and check the boundary flat
(runs/top-route-8.rst). This slice does the last in its flow: the stage
5_6_flat_eco times the routed top flat with the lanes' netlists and
parasitics, and repairs at the top's side of the pins every path across them
under 10 ps of setup or 5 ps of hold slack (runs/top-route-9.rst).
``make signoff`` from a clean checkout of commit eb3380b rebuilt the figures
of top-route-9, the last stage's repairs among them (runs/make-signoff-3.rst).

``make lane-abstract`` now writes a view whose checks are tables over the
transition at the pin and at the clock pin, carry the lane's derates, and
include shift-mode checks for the lane word, and whose outputs each have an
early arc beside the late one. Its delay arcs are nominal, since a parent's
cell derates apply to them. On top-route-9 it reads the pins between the
top's registers and a lane within 5.3 ps of flat timing at the inputs and
8.0 ps at the outputs (runs/lane-view-1.rst). A parent that reads it must not
derate timing checks (``set_timing_derate -cell_check``), or the lane's
derates count twice.
