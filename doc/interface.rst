horcajo-dps interface specification
====================================

horcajo-dps receives eight serial lanes from the SPAD sensor, adds each pixel's
eight 4-bit gate counts into eight 16-bit counters over a frame of 1 to 2,048
subframes, and at frame end solves every pixel of its 64 x 32 tile for depth,
amplitude and ambient. Results leave in raster order on AXI4-Stream. This note
gives everything that is seen at the ports of both hardened levels
(``horcajo_dps`` and ``dps_lane``) and at the registers. The plan
(doc/plan.rst) gives the floorplan, clocking and the derivation of the sizes
used here.

Tile and lane mapping
---------------------

The tile is 64 columns by 32 rows. Lane N (0 to 7) carries the columns c with
c mod 8 = N. Lane pixel p = 8 x row + (c div 8), so each lane owns 256 pixels.
Raster pixel i = 64 x row + c is lane pixel i div 8 of lane i mod 8.

Clocks
------

========== =========================== ============ =========================================
clock      port                        period       domain
========== =========================== ============ =========================================
core_clk   core_clk                    1.000 ns     sequencer, banks, table, merge, lane core side
rx_clkN    rx_clk0 .. rx_clk7          10 ns +/-300 ppm  lane N receiver and elastic buffer write side
hclk       hclk                        4.000 ns     AHB-Lite registers
scan_clk   scan_clk                    10.000 ns    every register in shift mode
========== =========================== ============ =========================================

All clocks are asynchronous to each other. With test_mode = 1 the clock entry
selects scan_clk for the core_clk and hclk trees, and each lane selects its
core_clk pin for its rx domain, so scan_clk reaches every register.

Lane stream
-----------

Each lane delivers one 32-bit word (``laneN_data``) and a control flag
(``laneN_ctrl``) on every rising edge of rx_clkN. Inputs are valid 0.5 ns to
3.5 ns after the rx_clkN edge at the pin and are sampled on the next rising
edge. A word with ``ctrl`` = 1 is a control word:

======== ============ ==============================================================
type     bits [31:28] other fields
======== ============ ==============================================================
IDLE     0x0          [27:0] ignored
SKIP     0x1          [27:0] ignored
SOP      0x2          [27:24] frame tag, [23:13] subframe (0 to 2,047), [12:10] packet (0 to 7), [9:0] zero
EOP      0x3          [15:0] CRC-16, [27:16] zero
other    0x4 to 0xF   a format error
======== ============ ==============================================================

A packet is an SOP, exactly 32 data words (``ctrl`` = 0) and an EOP. IDLE and
SKIP may appear anywhere, inside packets too, and are dropped before the
elastic buffer. Data word j of packet k of a subframe is lane pixel 32k + j.
Gate g of the pixel sits in bits [4g+3:4g]. Gates 0 to 5 are the Gray-code
gates, gate 6 spans the full range and gate 7 runs with the laser off.

The CRC-16 uses the polynomial 0x1021, initial value 0xFFFF, no reflection and
no final XOR. It covers the SOP word and the 32 data words in order, each word
taken most significant bit first. A CRC over the 33 words equal to the EOP field
marks a good packet.

A packet is discarded, and counted as a CRC error, when its CRC fails, when it
has more or fewer than 32 data words, when an SOP arrives inside it, or when a
control word of an unknown type arrives inside it. Data words, EOPs and control
words of an unknown type outside a packet are ignored and not counted. A
discarded packet leaves its position empty, which is then zero-filled as below.

Sender rules
~~~~~~~~~~~~

- The sensor sends the eight lanes from one reference. It pads each lane with
  SKIP or IDLE so that the skew between any two lanes, drift included, stays
  within 12 words at every point of a frame. A lane whose recovered clock runs
  300 ppm fast therefore carries more SKIP words, and skew does not grow over
  2,048 subframes.
- A lane delivers at most one data word per rx_clk cycle, so a packet takes at
  least 34 rx_clk cycles (about 340 core cycles).
- The sensor starts a frame at any time. frame_sync tells it when the slice is
  ready for subframe 0; a sensor that waits for frame_sync and one that runs
  freely are both served.

Packet placement
----------------

A packet's position is (frame tag, subframe, packet). The frame sequencer keeps
the expected position E and issues one release per position to all eight lanes
together. Positions advance packet 0 to 7, then subframe, then, after the last
subframe of the frame (``SUBFRAMES`` + 1 subframes), to subframe 0 of the next
frame tag (tag + 1 mod 16).

A lane's head packet H (the oldest complete good packet that it holds and has
not yet committed to a release) is compared with E:

- Same tag: H is ahead or behind E by (subframe, packet) as a 14-bit number.
- Different tag: H is ahead when (H.tag - E.tag) mod 16 is 1 to 7, and behind
  when it is 8 to 15.

A head behind E is discarded at once. A lane *holds* E when its head equals E
or is ahead of E. The sequencer releases E when all eight lanes hold it, or 150
core cycles after the first lane came to hold it (the release deadline), and in
either case only once the previous position's 32 accumulate slots have been
issued. The release carries E. Each lane then decides once, for E alone:

- head equals E: its 32 words are accumulated, one per slot;
- otherwise (no head, a head still arriving, or a head ahead of E): 32 zero
  words are accumulated for E, the lane counts a zero-filled packet and the
  frame is flagged.

The decision takes the packet out of the comparison, so the next packet becomes
the head while the released one is still being accumulated. The lane takes E
from seq_pos in every slot that does not release and judges no head from a
release until its next slot, since only the sequencer knows where a frame ends.
A packet for E that completes after the release is behind and is discarded. A
head ahead of E stays and is used at its own position. So no word is lost,
repeated or credited to another pixel, subframe or frame, and a lane that stops
never stalls the others.

seq_have answers for the seq_pos that the lane last sampled, and is low from a
release until the lane's next slot. After each release
the sequencer ignores seq_have for 16 cycles, so that a lane's answer for the
previous position never starts the deadline of the next one.

Gap timeout and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, after an aborted frame, and while ``CTRL.enable`` = 0, the
sequencer is in resync: lanes discard every head that is not at subframe 0,
packet 0, and the sequencer adopts the tag of the lowest-numbered lane that
holds such a packet, then releases it as above. A lane in resync also discards a
head at subframe 0, packet 0 once another packet completes behind it, so while
the sequencer cannot leave resync a lane keeps only its newest frame start.
frame_sync is high for 16 core cycles when resync starts and again when each
frame's first position is released. frame_sync is low from the third rising
core_clk edge after core_rst_n falls until the reset ends.

Once a frame has released its first position, and until it releases its last,
a gap timer runs from each release. If no lane holds E within 2,048 core cycles
of the previous release, the frame is aborted: no results are sent for it,
``ABORTED_FRAMES`` counts it, ``IRQ_STATUS.frame_aborted`` is set and the
sequencer enters resync. A frame is never left waiting for a packet that no lane
completes. Between frames (E is the next frame's first position) the timer does
not abort: after 2,048 cycles without a release the sequencer returns to resync,
counts nothing and leaves the running solve pass alone. An abort or a resync
never changes the subframe-0 interlock. Only a core reset, which also ends the
solve pass, returns it to its reset state.

Accumulation and the bank port
------------------------------

Every lane works in 8-cycle slots. Lane N's slot starts N core cycles after
lane 0's. Each bank is single-port and each slot has fixed phases, counted from
the lane's own slot start:

===== ==================================== =========================================
phase access                               note
===== ==================================== =========================================
0     accumulate read, pixel a             issued when the slot carries an accumulate
2     solver read, pixel q                 issued when the slot carries a solve
4     accumulate write, pixel a            sum, or the word itself in subframe 0
6     solver clear, pixel q                writes zero
===== ==================================== =========================================

Counters add modulo 2^16 per gate; with at most 2,048 subframes of counts up to
15 a counter holds at most 30,720, so it never wraps. A write in subframe 0
replaces the bank word with the packet word's counts, so each frame starts from
its own first subframe whatever the bank held before (power-up or a reset in
mid-frame).

Bank word layout: counter g in bits [16g+15:16g].

Collisions on one pixel are ordered by the sequencer:

- An accumulate of pixel q of the next frame is issued only in a slot after the
  one in which the solver read pixel q of the current frame. An accumulate and a
  solve of the same pixel therefore never share a slot.
- Subframes of the next frame above 0 cannot reach pixel q before the solve pass
  has read it, for the same reason.

Solve pass
----------

The solve pass of a frame starts in the slot after the frame's last accumulate.
It issues one solve slot per pixel q = 0 to 255, all lanes together, and pauses
as described under backpressure. For each pixel the solver of each lane:

1. reads the eight counters n0 to n7;
2. decides the bin: with a = n7, s_g = max(n_g - a, 0) for g = 0 to 5 and
   h = max(n6 - a, 0) div 2, Gray bit g is 1 when s_g > h; the 6-bit Gray code
   (bit 5 from gate 5) converts to the binary bin b;
3. requests the coefficients of bin b from the table and receives 24 signed
   10-bit coefficients C[r][g] (rows r = 0 amplitude, 1 ambient, 2 offset),
   3 core cycles after the decision;
4. forms X_r = sum over g of C[r][g] x n_g (exact, 29-bit signed), with a mod-3
   residue check on every multiply-accumulate;
5. divides: f = 0 when X_2 <= 0 or X_0 <= 0; f = 255 when X_2 >= X_0; otherwise
   f = floor(256 x X_2 / X_0);
6. returns the result word below.

Result word (AXI4-Stream ``tdata``):

======== ========================= ==================================================
bits     field                     value
======== ========================= ==================================================
[13:0]   depth                     {b, f}: bin in [13:8], fraction in [7:0]
[29:14]  amplitude                 X_0 div 256, clamped to 0 .. 65,535
[45:30]  ambient                   X_1 div 256, clamped to 0 .. 65,535
[46]     depth valid               X_0 > 0
[47]     residue error             a residue check of this pixel failed
[48]     frame error               a position of this frame was zero-filled
[52:49]  frame tag                 tag of the frame
[63:53]  zero
======== ========================= ==================================================

Division by 256 rounds toward minus infinity (arithmetic shift). The fields
[47:0] come from the lane (``res_data``); the top adds [52:48].

Coefficient table
-----------------

One 256-bit word per bin. Coefficient C[r][g] sits in bits
[10(8r+g)+9 : 10(8r+g)], two's complement, with the value C / 256. Bits
[255:240] are kept and read back but not used.

The table serves lane N in slot-counter cycles 8k + N. Coefficients reach the
lane's input register 3 core cycles after its bin decision, against a limit of 6.
Coefficient writes and reads from AHB are carried out only between solve
passes, so a solve pass uses one table content throughout.

Results and backpressure
------------------------

The merge takes one result per cycle, lane 0 to 7 in turn, which is raster
order. ``tuser`` marks raster pixel 0 and ``tlast`` raster pixel 2,047 of each
frame. ``tvalid`` and ``tdata`` hold while ``tready`` is low, as AXI4-Stream
requires.

tready never stops accumulation. Each lane holds up to 8 results; the sequencer
issues a solve slot only while fewer than 8 results of lane 7 are outstanding,
and counts each slot that it holds back for that reason. Up to 16 such slots
(128 cycles) per frame, the pause budget, lose nothing. Because each held slot
stands for 8 results that the merge could not send, tready may be low for at
least 128 cycles in total per frame, in any pattern, and no result is lost.
When the budget is spent, the rest of the frame's results are
dropped: the solve pass runs on unpaused, ``tvalid`` stays low until the next
frame's first pixel, ``DROPPED_FRAMES`` counts the frame and
``IRQ_STATUS.results_dropped`` is set. The next frame starts with ``tuser``.

The budget follows from the deskew FIFO, as the plan derives.

Resets
------

=========== ============ ========================= ================== ================================================
reset       kind         clears                    minimum length     what stays
=========== ============ ========================= ================== ================================================
core_rst_n  async assert core domain, every        32 core_clk cycles AHB registers; rx sides; bank contents; the
            sync release elastic buffer by its                        coefficient table; a commit posted before the
                         flush handshake                              reset is written after it
rx_rst_nN   async assert lane N receiver and both  5 rx_clkN cycles   everything else; lane N's packets in flight are
            sync release sides of its elastic                         lost and their positions zero-filled
                         buffer
hresetn     async assert AHB registers and the     8 hclk cycles      core side keeps its last configuration; a commit
            sync release hclk side of every                           still pending at hresetn is either written whole
                         crossing                                     or dropped
=========== ============ ========================= ================== ================================================

hresetn is released on a rising hclk edge, as AHB-Lite requires. The register
file resets on the port itself and its release is timed against hclk like any
AHB input, so a transfer in the first cycle after the reset is served. The hclk
side of each crossing resets through the AHB reset synchronizer from the next
rising hclk edge, also when hresetn was asserted while hclk was stopped.

Each clock must run during its reset for the minimum length. After core_rst_n
ends, the core side reloads its whole configuration from the AHB registers
through the configuration crossing, and the sequencer stays in resync until that
reload is complete. So a core reset alone resumes with the programmed
``SUBFRAMES`` and ``CTRL``, and the next frame starts at its subframe 0.

An elastic buffer is emptied only inside its flush handshake: a reset of either
side puts both sides into flush, the write side clears its pointer only while
the read side is in flush, and the read side pops nothing until the write side
reports, through a synchronizer, that its flush is done. A lane whose rx_clk is
stopped after a reset stays in flush, and the release deadline zero-fills its
positions.

No port accepts a transfer while the logic behind it is in reset:

- ``m_axis_tvalid`` is low during core_rst_n and until the next frame's first
  result.
- Lane N's words are ignored during rx_rst_nN and until the flush handshake of
  its elastic buffer completes (at most 16 core cycles plus 4 rx_clk cycles
  after the reset ends).
- The register file takes hresetn at the next rising hclk edge: from the first
  hclk edge of the reset, ``ahb_hreadyout`` is 1, ``ahb_hresp`` OKAY and ``irq``
  low; before that edge they keep their values. Transfers are ignored. In the
  first cycle after hresetn ends, transfers are served.
- While the core domain is in reset, or has not finished its configuration
  reload, a coefficient access gets an ERROR response. Register accesses are
  served.

AHB-Lite registers
------------------

32-bit word accesses only. A transfer with ``ahb_hsize`` other than word gets an
ERROR response (two cycles, as AHB-Lite specifies) and has no effect.
``ahb_hburst`` and ``ahb_hprot`` are ignored. Unmapped addresses read zero and
ignore writes. Register accesses complete with zero wait states.

====== ================ ===== ============ ==============================================================
offset name             type  reset        fields
====== ================ ===== ============ ==============================================================
0x000  ID               RO    0x48445053   block identifier
0x004  CTRL             RW    0x0          [0] enable: the sequencer leaves resync only while it is 1
0x008  SUBFRAMES        RW    0x7FF        [10:0] subframes per frame minus one
0x00C  STATUS           RO    \-           [0] core ready (out of reset, configuration loaded), [1] table access
                                           pending: 1 from a window commit or read (one answered with ERROR
                                           too) until at most 8 hclk cycles after the table has been written
                                           or read, and for up to 8 hclk cycles after hresetn
0x010  IRQ_STATUS       W1C   0x0          [0] frame done, [1] frame error, [2] results dropped, [3] frame aborted
0x014  IRQ_ENABLE       RW    0x0          [3:0] as IRQ_STATUS
0x018  FRAME_COUNT      RO    0x0          [15:0] frames solved, modulo 2^16
0x020  CRC_ERRORS       RO    0x0          [15:0] discarded packets, all lanes, saturating
0x024  FILL_PACKETS     RO    0x0          [15:0] zero-filled lane positions, saturating
0x028  OVERFLOWS        RO    0x0          [15:0] deskew overflows, saturating
0x02C  RESIDUE_ERRORS   RO    0x0          [15:0] results with a residue error, saturating
0x030  DROPPED_FRAMES   RO    0x0          [15:0] frames whose results were dropped, saturating
0x034  ABORTED_FRAMES   RO    0x0          [15:0] frames aborted by the gap timeout, saturating
0x038  COUNTER_CLEAR    WO    \-           writing any value clears 0x018 to 0x034, reads zero
0x800  COEF             RW    \-           coefficient window, 0x800 + 32 x bin + 4 x word
====== ================ ===== ============ ==============================================================

Bits not shown read zero and ignore writes.

``irq`` is high while (IRQ_STATUS & IRQ_ENABLE) is not zero. Event counters are
kept in the core domain and copied to the hclk side within 64 hclk cycles.
core_rst_n clears them; hresetn does not. After a write to ``COUNTER_CLEAR``,
reads may show the earlier counts for up to 64 hclk cycles. hclk may stop at
any time. Counters and IRQ_STATUS catch up within 64 hclk cycles after it runs
again. core_rst_n discards events that have not yet reached IRQ_STATUS, with
the counters.

``CTRL`` and ``SUBFRAMES`` take effect at the next frame's first position. A
frame in progress keeps the values it started with. After hresetn alone the
registers read their reset values while the core side runs on with its last
configuration, until software writes ``CTRL`` or ``SUBFRAMES`` again. A write
of ``CTRL`` or ``SUBFRAMES`` sends both registers to the core side, so after
hresetn software writes both.

The frame error bit follows zero-filled releases. ``IRQ_STATUS.frame_error`` is
set together with frame_done when a frame with a zero-filled position ends its
solve pass. An aborted frame sets frame_aborted alone.
``FRAME_COUNT`` and ``IRQ_STATUS.frame_done`` count every frame whose solve pass
ended, dropped frames included. Packets discarded because they are behind the
expected position are not counted.

Coefficient window
~~~~~~~~~~~~~~~~~~

Word w (0 to 7) of bin b holds bits [32w+31:32w] of the table word. A write to
words 0 to 6 of bin b goes to a staging line. A write to word 7 of bin b
commits the staging line, with word 7, to bin b. Words 0 to 6 not written since
the last commit keep the staging line's previous values. The commit is posted:
the write completes at once, and the table is written after the running solve
pass, or at once when none runs. A second commit or any read of the window while
a commit is pending waits, with ``ahb_hreadyout`` low, until the first commit is
done. A read of the window fetches the table word after any pending commit and
outside a solve pass, so it may wait up to one solve pass (about 2.1 us with the
pause budget spent), and returns the table's content, never the staging line's.
hresetn clears the staging line to zero.

Top-level ports (horcajo_dps)
-----------------------------

============================= ==== ======= =========== ================================================
port                          dir  width   clock       description
============================= ==== ======= =========== ================================================
core_clk                      in   1       \-          core clock, northeast corner
core_rst_n                    in   1       async       core reset, active low
scan_clk                      in   1       \-          scan shift clock
test_mode                     in   1       static      1 in scan modes
scan_en                       in   1       scan_clk    scan shift enable
scan_in                       in   8       scan_clk    scan chain inputs
scan_out                      out  8       scan_clk    scan chain outputs
rx_clkN                       in   1       \-          lane N recovered clock, N = 0 to 7
rx_rst_nN                     in   1       async       lane N receiver reset, active low
laneN_data                    in   32      rx_clkN     lane N word
laneN_ctrl                    in   1       rx_clkN     lane N control flag
m_axis_tdata                  out  64      core_clk    result word
m_axis_tvalid                 out  1       core_clk
m_axis_tready                 in   1       core_clk
m_axis_tlast                  out  1       core_clk    raster pixel 2,047
m_axis_tuser                  out  1       core_clk    raster pixel 0
frame_sync                    out  1       core_clk    ready for subframe 0
hclk                          in   1       \-          AHB clock
hresetn                       in   1       hclk        AHB reset, active low, released on an hclk edge
ahb_hsel                      in   1       hclk
ahb_haddr                     in   12      hclk
ahb_htrans                    in   2       hclk
ahb_hwrite                    in   1       hclk
ahb_hsize                     in   3       hclk
ahb_hburst                    in   3       hclk        ignored
ahb_hprot                     in   4       hclk        ignored
ahb_hready                    in   1       hclk
ahb_hwdata                    in   32      hclk
ahb_hrdata                    out  32      hclk
ahb_hreadyout                 out  1       hclk
ahb_hresp                     out  1       hclk        0 OKAY, 1 ERROR
irq                           out  1       hclk        level interrupt
============================= ==== ======= =========== ================================================

In functional mode test_mode and scan_en are 0. The scan chains are inserted
by the flow, so in the RTL scan_out is tied low, and in the netlist it follows
the last flop of its chain. Outside shift mode its value has no meaning.

Partition ports (dps_lane)
--------------------------

Every port except rx_clk, core_clk and rx_rst_n is registered at its pin. The
top's paths to and from a lane are therefore single flop-to-flop paths.

================ ==== ===== ========= ======================================================================
port             dir  width clock     description
================ ==== ===== ========= ======================================================================
rx_clk           in   1     \-        lane clock (south edge)
rx_rst_n         in   1     async     receiver reset, active low (south edge)
lane_data        in   32    rx_clk    lane word (south edge)
lane_ctrl        in   1     rx_clk    control flag (south edge)
core_clk         in   1     \-        core clock
core_rst_n       in   1     core_clk  synchronous core reset, active low, from the top's reset pipeline
test_mode        in   1     static    selects core_clk for the rx domain
scan_en          in   1     core_clk  scan shift enable, also the clock gates' test enable
scan_in          in   4     core_clk  scan chain inputs
scan_out         out  4     core_clk  scan chain outputs
seq_slot         in   1     core_clk  slot strobe, one cycle in eight; starts the lane's slot
seq_rel          in   1     core_clk  this slot releases position seq_pos
seq_pos          in   18    core_clk  expected position: [17:14] tag, [13:3] subframe, [2:0] packet
seq_sync         in   1     core_clk  resync: discard heads not at subframe 0, packet 0
seq_acc          in   1     core_clk  this slot accumulates one word
seq_first        in   1     core_clk  the accumulate is in subframe 0 (write in place)
seq_acc_addr     in   8     core_clk  accumulate pixel
seq_sol          in   1     core_clk  this slot solves one pixel
seq_sol_addr     in   8     core_clk  solve pixel
seq_have         out  1     core_clk  the lane holds seq_pos
seq_head_tag     out  4     core_clk  tag of the head packet (used in resync)
seq_event        out  3     core_clk  one-cycle events: [0] packet discarded, [1] zero-filled release, [2] deskew overflow
bank_addr        out  8     core_clk  bank address
bank_ce          out  1     core_clk  bank chip enable
bank_we          out  1     core_clk  bank write enable
bank_wdata       out  128   core_clk  bank write data
bank_rdata       in   128   core_clk  bank read data
coef_bin         out  6     core_clk  bin of the pixel being solved
coef_req         out  1     core_clk  coef_bin is valid
coef_data        in   240   core_clk  shared coefficient bus
coef_valid       in   1     core_clk  coef_data holds this lane's coefficients
res_data         out  48    core_clk  result, bits [47:0] of the result word
res_valid        out  1     core_clk  res_data holds the oldest result
res_pop          in   1     core_clk  the merge has taken res_data
================ ==== ===== ========= ======================================================================

Lane command timing
~~~~~~~~~~~~~~~~~~~

The top keeps the command fields (seq_rel, seq_pos, seq_acc, seq_first,
seq_acc_addr, seq_sol, seq_sol_addr) stable for 8 cycles from lane 0's slot
strobe, and drives seq_slot to lane N N cycles after lane 0's. Each lane samples
the command in the cycle of its own seq_slot at its pin register. seq_sync is a
level, and it is low in every release slot. seq_have and seq_head_tag are levels
that follow the lane's state within 4 cycles.

Lane phase 0 is the cycle in which the lane's seq_slot pin register is high.
The bank pins present the accumulate read in phase 1, the solver read in phase
3, the accumulate write in phase 5 and the solver clear in phase 7. The bank
captures them at the end of that cycle, and its read data is on bank_rdata in
the next cycle, where the lane's pin register captures it.

A lane's bin decision leaves on coef_bin with coef_req high for one cycle, in
the same phase of every solve slot, so in any cycle at most one lane's coef_req
is high. The top's slot multiplexer presents that lane's bin to the table in
cycle 8k + N of the table slot counter. When coef_req is high at a lane's port in
cycle t, the top drives coef_data with that bin's coefficients and the lane's
coef_valid high during cycle t + 2, for one cycle.

res_valid and res_data present the lane's oldest result. The merge pulses
res_pop for one cycle to take it; the next result appears on the pins no earlier
than 2 cycles after res_pop, and the merge takes each lane at most once in 8
cycles.

A release slot carries no accumulate. The 32 accumulates of the released
position follow in the next slots, and seq_pos shows the released position in
its release slot and the next expected position after it. In resync, seq_have
means that the lane holds a head at subframe 0, packet 0 of any tag, and
seq_head_tag gives that tag.

The lane discards a word from its elastic buffer when the deskew FIFO is full,
together with the rest of that packet, and reports a deskew overflow.
