skew-long-1: lane skew and ppm over whole frames
================================================

``make skew-long`` ran the RTL of horcajo_dps of commit 3ae62c7 (the RTL
freeze of 50f905d with the partitions' scan chains connected) under Verilator
5.046 with the design's own assertions on, three cases in parallel at one
thread each. Every case sends four frames of 2,048 subframes back to back, so
the drift between lanes adds up over 557,056 words per lane and frame. The
sign-off testbench's skew_ppm run covers two-subframe frames only (design
review, row C2).

The testbench (tb/skew) drives all clocks from a C++ harness. Every lane sends
from one reference of 10.0031 ns per word, slightly slower than a lane at -300
ppm. A word leaves on the lane's first rx_clk edge at or after its due time,
with SKIP inside a packet and IDLE between packets on the edges before it,
which is the padding of the interface specification (Sender rules). The lanes
start up to 109.9 ns apart, and the phase of their clocks adds up to one word,
so the receiver sees up to 12 words. The latest lane's first word falls just
after one of its own edges, so the full skew is present from the first packet.

A fault must change something we observe:

- Coefficient rows 0 and 1 are the same in every bin, so amplitude and ambient
  are the exact sums of gates 0 and 1. Gate 0 is never zero, two words of one
  pixel agree in both gates only 70 or more subframes apart, and words of
  neighbouring frames never agree. Every result word is compared in full with
  a reference computed from the word pattern alone.
- Gates 2 to 7 carry each word's frame, subframe, pixel and lane. A trace at
  the bank macro pins turns every accumulate write into the increment it made
  and names the word, so each word sent is counted as accounted for, lost,
  duplicated or credited to another frame, subframe or pixel.
- The event counters and IRQ_STATUS are read through AHB at the end.

Cases
-----

=========== ============================================= ===============================================
case        ppm, lanes 0 to 7                             start skew (ns), lanes 0 to 7
=========== ============================================= ===============================================
extremes    +300 -120 +75 -260 +210 -45 +150 -300         0.0 35.0 80.2 12.5 97.1 55.4 68.8 109.9
seed 1      -280 -11 +88 +238 -191 +115 -68 -110          96.8 109.9 13.2 101.6 104.0 0.0 39.3 2.3
seed 2      -77 +248 -243 +232 -73 +142 -251 -144         0.0 14.2 61.1 89.9 109.9 32.6 11.2 55.1
=========== ============================================= ===============================================

Results
-------

All three cases pass. The figures are the same in each, apart from the skew
and the padding:

============================== =============== =============== ===============
figure                         extremes        seed 1          seed 2
============================== =============== =============== ===============
frames (tags)                  4 (9 to 12)     4 (10 to 13)    4 (4 to 7)
subframes                      8,192           8,192           8,192
data words sent per lane       2,097,152       2,097,152       2,097,152
words accounted for            16,777,216      16,777,216      16,777,216
lost, duplicated, misplaced    0, 0, 0         0, 0, 0         0, 0, 0
results differing              0 of 8,192      0 of 8,192      0 of 8,192
largest skew at the receiver   11.99 words     11.98 words     11.98 words
padding words per lane         22 to 1,359     67 to 1,222     131 to 1,244
run time                       715 s           735 s           734 s
============================== =============== =============== ===============

Every register read zero except FRAME_COUNT (4) and IRQ_STATUS (frame done).
The lane at +300 ppm pads 340 words per frame, as its rate predicts. From the
extremes log::

   frame 3 tag 12: 2048 results, 0 differ so far, 22313.0 us simulated, 715 s
   words accounted for: 16777216
   words lost: 0
   largest lane-to-lane skew at the receiver: 11.99 words (119.89 ns, position 41550)
   registers: FRAME_COUNT 4 CRC_ERRORS 0 FILL_PACKETS 0 OVERFLOWS 0 RESIDUE_ERRORS 0 DROPPED_FRAMES 0 ABORTED_FRAMES 0 IRQ_STATUS 1
   SKEW PASS

The make target took 12 min 15 s. A frame of 2,048 subframes is 5.57 ms of
simulated time and about 3 min of run time per case.

Short run and planted faults
----------------------------

``skew-short`` runs the extremes case and seed 1 with two frames of 64
subframes. It passes in 1 min 13 s, of which the model build is about 58 s.

``skew-bad`` must see the check fail twice, on the short extremes case:

- tests/faults/skew_lost_word.patch, applied to a copy of the top, keeps
  lane 3's 5,000th accumulate write from its bank. No counter of the design
  sees it. The run fails with ``words lost: 1`` and one differing result,
  ``frame 0 pixel 1083 (lane 3, lane pixel 135) ... gate 0 -1, gate 1 -1``.
- With lane 0 sending on every edge, against the padding rule, the skew
  passes 12 words at position 43 and reaches 21.74 words. The run fails with
  ``words lost: 18208``, FILL_PACKETS 607 and every result flagged.

Not covered
-----------

- tready stays high, and no reset, lane stop or packet error occurs.
- The sensor runs freely and never waits for frame_sync.
- Each lane keeps one ppm and one start offset, without jitter or wander.
  The skew at the receiver stays under 12 words, so the release deadline's
  margin beyond that is not tested.
- Only the RTL is simulated, in two states and at clock edges, so the
  crossings never see a metastable sample.
- One SUBFRAMES value per run (2,047 long, 63 short).
- Gates 2 to 7 reach the results only through bin and fraction. Their words
  are checked by the trace, which reads internal names of dps_accum and the
  ports of dps_bank.
