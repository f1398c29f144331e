mutants-3: the lane's survivors against error and mode-change inputs, and the lane testbench as the lane's own bench
=====================================================================================================================

dps_lane had two benches in its sign-off: the top-level testbench as its own
bench (twelve runs, lane 0 as the design) and the lane testbench as an extra
bench (nine runs). Together they caught 25 of 30 mutants (control 18 of 20)
against 26 needed. At a release only the own bench counts, and the top-level
bench alone caught 23 of 30. This record covers two steps: the five survivors
tried against the error and mode-change inputs of the interface specification,
and the lane testbench made the lane's own bench.

New lane testbench runs
-----------------------

Three runs were added to the lane testbench. Each drives the lane through its
ports within the interface rules and checks the lane's answers against the
specification (Lane stream, Packet placement, Resets), never against a dump
of the design's own output.

======== ================================================== ========================================
run      inputs                                             checked
======== ================================================== ========================================
errors   CRC error, a data bit flipped, an SOP position bit one discard event per faulty packet and
         flipped, 31 and 33 data words, an SOP inside a     none for stray words, zero-fill of each
         packet, each unknown control type 0x4 to 0xF       lost position, the whole packet after a
         inside a packet, data words and an EOP between     cut one taken, bank
         packets
relock   the lane clock stopped inside a packet, an rx      no position held from a cut packet,
         reset while it is stopped, the clock back at       zero-fill while the lane is lost, the
         another phase and 300 ppm slow; rx resets inside   first packet at the flush bound taken,
         packets at eight phases; a head completing in the  bank after a whole new frame
         cycle of the release decision (40 pairs); a core
         reset during the accumulates with a packet on the
         lane
early    two heads released in the first slot that sees     heads taken, no head held in resync
         seq_have and in the slot after the 32 accumulates; unless at subframe 0, packet 0, the
         resync starting while a head is held; rx resets    first packet after each flush taken,
         released at eight core clock phases; a second rx   bank
         reset inside the flush handshake (16 offsets) and
         inside a core reset's handshake (24 offsets); core
         resets 0 to 9 core cycles after a lane word
======== ================================================== ========================================

The solve runs now print ``FIGURE solve_cycles`` (first to last result of a
pass) and fail unless an unpaused pass takes 8 x 255 = 2,040 cycles, one
result per slot. This keeps the design's goal figure bench_solve_cycles
measured by the lane's own bench.

The survivors against the new inputs
------------------------------------

``signoff run --only mutants,coverage`` on a scratch copy of the lane's
configuration, with the three runs added to its extra bench (commit d7012bc,
the top-level bench still the own bench), caught the same 25 of 30 and 18 of
20. A probe bench outside the repository
watched each survivor's trigger inside the design over every lane testbench
run. Two of its lines:

::

   near:   PROBE releases_with_words=0 takes_in_flush=0 min_valid_to_flush=99 max_writer_lead=0
           both_dividers_done=0 min_pixel_gap=8 max_x0=228064063
   relock: PROBE releases_with_words=0 takes_in_flush=0 min_valid_to_flush=10 max_writer_lead=1
           both_dividers_done=0 min_pixel_gap=999 max_x0=0

======================== ================================== ========= ========================================
survivor                 inputs tried                       result    why not
======================== ================================== ========= ========================================
stream word count        zero-filled releases after faulty  survives  none of the 205 release decisions found
(deskew FIFO, bit 3 of   packets and a lost lane, back-to-            the current stream with words left; the
the count decrement)     back releases, a core reset during           earliest release comes 7 cycles after
                         the accumulates                              the last accumulate's pop, and a core
                                                                      reset clears the count
divider 0's compare      none of the new inputs reach the   survives  the largest X_0 of any run is
(solver)                 solver's operands; the solve runs            228,064,063 (near); the mutant needs
                         as before                                    268,175,360
read-pointer bit seen by a lost and re-locked lane at       survives  while the read side runs the writer is
the writer (elastic      another phase and 300 ppm slow, rx           at most one entry ahead (7 needed); in a
buffer)                  and core resets within packets,              core reset the write side stops when the
                         resets inside the flush handshake            flush request crosses and clears its
                                                                      pointer
word taken during flush  rx resets at 8 phases inside       survives  no valid read fell in a flush cycle; the
(deskew FIFO)            packets and released at 8 phases,            closest read before an rx reset's flush
                         resets inside the flush handshakes           was 10 core cycles, and a core reset
                         (40 offsets), core resets 0 to 9             clears read_valid on the edge that
                         cycles after a lane word                     starts its flush
two identical dividers   core resets within a frame,        survives  the dividers are reset together and
swapped (solver)         between passes (stall) and during            never finished in the same cycle; pixels
                         the accumulates                              stay 8 cycles apart
======================== ================================== ========= ========================================

The two control survivors are unchanged as well: the next stream's zero flag
needs the same release as the stream word count, and the residue register of
row 0 changes only between pixels, whose eight passes are consecutive and
start from a fresh residue. No input within the interface rules reaches any of
these states, so the pending row stays, with what these inputs showed.

By themselves the three new runs catch 9 of the 30 mutants and 13 of the 20
control mutants. Among them are the inverted write reset of the elastic
buffer, which only rx_reset caught before, and two packet-queue mutants that
only deskew caught before.

The lane testbench as the own bench
-----------------------------------

Measured alone (a scratch copy of the configuration with the lane testbench
as the own bench), the lane testbench already caught all 25 mutants that both
benches catch. Every mutant that the top-level bench catches, the lane
testbench catches too, so no lane test was missing for a top-only mutant. The
top-level bench reached four coverage points that the lane testbench did not:
the receiver's SOP or unknown control inside a packet, its 33rd data word (two
points), and the test-clock arm of the rx clock multiplexer. The errors run
now reaches the first three.

The lane's design file now names dps_lane_tb with all twelve runs, and the
extra_bench entry is removed, since it would name the own bench twice. The
top-level testbench stays the own bench of horcajo_dps, unchanged.

========================================== ================ ================ =============== ===============
own bench (counts at a release)            mutants          control          lines           branches
========================================== ================ ================ =============== ===============
top-level testbench, 12 runs (1adb4d9)     23 of 30 (76.7%) 15 of 20 (75%)   94.4%           93.5%
lane testbench, 9 runs, alone              25 of 30         18 of 20         95.3% (505/530) 94.3% (230/244)
lane testbench, 12 runs (6939160)          25 of 30         18 of 20         97.4% (516/530) 96.7% (236/244)
========================================== ================ ================ =============== ===============

Both benches together read 25 of 30, 18 of 20, 96.1% and 95.9%, before the
new runs and with the first three of them (d7012bc). The later runs also reach two points that neither bench
reached before: a commit beside a queue pop in the deskew FIFO and a new
write request while the elastic buffer's read side waits for the acknowledge
to fall.

``signoff run signoff/dps_lane.toml --only lock,design,bench,mutants,coverage``
on 6939160:

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 0 s
   PASS  bench        16 of 16 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 274 s
   OPEN  mutants      1 of 2 items passed, 394 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures: bench_solve_cycles=2040
   SIGNOFF PARTIAL dps_lane (not signed off): 3 passed; open: mutants; not applicable: lock

``signoff run signoff/horcajo_dps.toml --only lock,design,bench,mutants,coverage``
on the same tree shows the top unchanged: bench 25 of 25 items, mutants 27 of
30 and control 19 of 20, coverage 96.3% of lines (995/1033) and 95.1% of
branches (443/466), and SIGNOFF PARTIAL with every check that ran passed.

The recorded sign-off figures now hold bench_solve_cycles for dps_lane at
2,040, the lane testbench's figure, and no longer hold the lane skew and words-lost
figures for dps_lane, which only the top-level bench prints and which stay
recorded for horcajo_dps.

Checks seen to fail
-------------------

Each new check was run once on a bad input, in a copy of the bench outside
the repository, and failed as it should:

=============================================== ========================================================
bad input                                       result
=============================================== ========================================================
stray words expected to count a discard         BENCH FAIL seq_event counts differ (errors)
the packet after a cut SOP expected to be lost  BENCH FAIL lane holds a packet that it must not have taken
solve pass expected at 8 x 256 cycles           BENCH FAIL solve pass not at one result per slot
no core reset under the packet in flight        BENCH FAIL lane holds a packet that it must not have taken (relock, early)
the lost lane kept running with no reset        BENCH FAIL seq_event counts differ (relock)
the head dropped in resync expected to be held  BENCH FAIL lane does not hold the expected position (early)
=============================================== ========================================================

What was not run
-----------------

- ``signoff run signoff/dps_lane.toml --release --only bench,mutants,coverage``
  stops at once (``SIGNOFF ERROR: a release runs every check: drop --only``),
  and a whole release run needs the lane's layout, which was not built here.
  The own-bench figures above are what a release counts.
- gatesim now runs the lane testbench at the lane level, where it ran the
  top-level bench before. On a synthesized netlist of this RTL (``make
  lane-synth``) every one of the twelve runs passed from seed1, seed2, seed3
  and all ones (``signoff run signoff/dps_lane.toml --only gatesim``). The
  final netlist was not checked, since no layout was built, so that run
  stopped with ``error final/build: files.odb: there is no file
  build/dps_lane/6_final.odb``.
- The lane testbench has no test-mode run, so the test-clock arm of the rx
  clock multiplexer stays uncovered at the lane level.
- The lane's power check takes its activity from the own bench's workload
  run, else its first run. That is now test=random of the lane testbench, a
  solve at full rate with no lane stream, in place of the top-level
  workload. The power and IR figures of lane-route-4 (7.57 mW at TT, 0.38%
  drop) were not measured again with it and will move at the next full lane
  sign-off.
