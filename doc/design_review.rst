horcajo-dps design review
=========================

The plan was reviewed before any design work. Concrete cases were worked
through it step by step, and its area, pin, timing, clock and power budgets
were recomputed. Each row below is a fault that such a case showed, with the
fix now carried by the plan or the interface specification and the test or run
that covers it. No requirement was eased.

Rows R1 to R9 come from that review. Rows C1 to C5 were found afterwards by
reading the plan, and their fixes are in the interface specification. A run
marked planned does not exist yet.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by"
   :widths: 4, 30, 7, 33, 26

   "R1", "Every lane decides its bin in the same cycle, but the table serves lane N only in cycle 8k + N. The coefficients return after 3 to 10 cycles, so four or five lanes miss the 6-cycle limit.", "high", "Lane N's slot starts N cycles after lane 0's, by a slot strobe that the top delays for each lane. Every lane then gets its coefficients 3 cycles after its decision.", "Assertion in the table wrapper, active in every testbench run: coefficients reach each lane 3 cycles after its bin decision."
   "R2", "A core reset at subframe 600 of a 2,048-subframe frame leaves 4,800 counts in each pixel. The next frame is solved from 29% too much without a flag, or the clear interlock deadlocks. After power-up the banks read unknown.", "high", "In subframe 0 the accumulate writes the word in place of the sum. The interlock resets to read, and after a core reset the sequencer waits for the next frame's subframe 0.", "resets run: core reset in mid-frame, then the next frames checked result by result. The four-state reset simulation is not written yet."
   "R3", "Lane 2 loses packet 3 of subframe 10. Counting one position per packet received then credits every later packet of that lane one position early, across frames.", "high", "Packets are placed by their position. A skipped position is zero-filled, a packet behind the expected position is discarded, and either sets the frame error flag.", "errors run with lost, repeated, reordered and corrupted packets. Murphi model of the lane messages."
   "R4", "rx_rst_n5 is held for 1 us. The release waits for lane 5, the seven other lanes overflow after about 260 ns and lose about 74 words each, and a lane that never returns stops the slice. A 1-bit frame parity aliases a lane that returns two frames later.", "high", "Release deadline 150 cycles after the first lane holds the position, and a lane without it contributes zeros and flags the frame. Positions are compared on the core side, with a 4-bit frame tag.", "lane_stop run. Murphi model of the lane messages, with a stopped lane and a deadlock check."
   "R5", "rx_clk4 is stopped and rx_rst_n4 pulsed. The read pointer resets but the write pointer cannot, and when rx_clk returns it jumps from 0111 to 0000, so the reader can see up to 15 entries of an 8-entry buffer.", "high", "Pointers are cleared only inside a flush handshake. A reset of either side flushes both, and the reader pops nothing until the writer reports its flush done through a synchronizer.", "reset_sweep run (each reset at its minimum length across the phases of a transfer), lane_stop run (rx_clk stopped with its reset held), and an assertion in the elastic buffer, active in every run, that the read side never sees the write pointer move by more than one Gray step."
   "R6", "tready low for about 300 ns from the start of a solve pass stops the sequencer and, through the clear interlock, the next frame's accumulate. The fastest lane's deskew FIFO fills and words are lost or misplaced.", "high", "tready never stops accumulation. A short stall is absorbed by the result FIFOs and a bounded pause of the pass. Beyond it the frame's remaining results are dropped, counted and signalled, and the stream resumes at the next frame.", "backpressure run with stalls inside and beyond the limit."
   "R7", "A 15 um strip, a 76 um partition, a 24 um band and an 84 um bank: the band is twice the 12 um limit.", "high", "Every gap next to a partition is at most 10 um. The wide buses run over the bank row with their repeaters between banks, and our own script taps the short rows.", "Floorplan check of every gap next to a partition on the placed top (run top-place-1). It runs on the lane in CI."
   "R8", "40 + 40 + 20 ps of nominal skew is already 100 ps, and the 5% derate on 330 to 480 ps of unshared branch adds 33 to 48 ps.", "high", "60 ps of nominal skew (trunk 25, partition 25, top local 10) and about 35 ps for the derate. Every core_clk sink is tapped at or after the band centre.", "Flat clock script at SS with the derates, insertion and skew over top and partition registers, in a run record (planned)."
   "R9", "About 680 um from the northeast port to a partition pin. RVT repeaters at 0.46 ps/um give 360 to 400 ps against 330, and 560 to 600 ps of insertion against 595.", "medium", "LVT (SLVT where needed) BUFx12f or BUFx16f on M6 and M7 with double width and spacing, and a trunk budget of 300 ps.", "Flat clock script at SS, trunk latency to each partition pin, in a run record (planned)."
   "C1", "After a deadline release a lane can end up one packet out of step, because the plan did not say when a lane's position advances. Its packet for the released position, completing late, is taken for the next one.", "high", "The release carries the position. Each lane decides once per position between its packet and zeros and advances its own position at that decision. A packet that completes later is behind and is discarded.", "errors run. Murphi model of the lane messages, whose counterexample of a released head being discarded settled the rule."
   "C2", "Lanes at +300 and -300 ppm drift apart by about 0.16 words per subframe, so the skew leaves the 12-word deskew range after about 74 subframes of a 2,048-subframe frame.", "high", "Sender rule: the sensor pads each lane with SKIP or IDLE so that the skew between lanes, drift included, stays within 12 words for the whole frame.", "skew_ppm run of the testbench (two seeds, 12 words of skew, +/-300 ppm, nothing lost), and the long skew run skew-long-1 (make skew-long: three cases of four frames of 2,048 subframes, lane 0 at +300 and lane 7 at -300 ppm among them, every word traced, nothing lost, duplicated or misplaced)."
   "C3", "A packet lost on all eight lanes never starts the release deadline, so the slice waits for ever, or after a long outage the lanes return far ahead and flood the deskew FIFOs.", "high", "Gap timeout of 2,048 cycles after each release. The frame is aborted, counted and signalled, and the sequencer resynchronizes at the next subframe 0.", "gap_abort run. Murphi model of the lane messages."
   "C4", "A core reset alone cleared the core side's configuration while the AHB registers still showed it, so the slice ran on reset values.", "high", "The configuration is copied continuously from the hclk registers, and the sequencer leaves resync only after a complete reload.", "resets run: core reset alone, without reprogramming, resumes with the programmed SUBFRAMES."
   "C5", "A limit on one tready-low time does not bound repeated short stalls, which add up within a frame and overflow the deskew FIFO.", "high", "Pause budget of 128 cycles per frame (16 held solve slots), derived from the deskew FIFO and published as the interface limit. Beyond it the frame's results are dropped.", "backpressure run: 128 tready-low cycles per frame in several patterns, tready low every second cycle among them, lose nothing, and a longer stall drops the frame, counts it, raises irq and resumes with tuser at the next frame."

One point raised in the review was not taken. The platform's Verilog for
fakeram7_64x256 is an empty black-box stub and its Liberty is no simulation
model, so the project still writes its own model of the table.

The plan also accepts one overflow. A packet lost on all eight lanes makes the
next release follow the zero-filled one by 256 cycles, and the fastest lane's
deskew FIFO can reach about 73 words. The overflow zero-fills that packet of a
frame that is already flagged, so no word is credited to the wrong pixel or
subframe.
