mutants-2: the lane's five surviving mutants
============================================

Sign-off's mutants check on dps_lane (commit 3919148, RTL of 50f905d)
catches 25 of 30 mutants against 26 needed, and its control draw passes 18 of
20 against 14. The bench of the configuration (twelve top-level runs) catches
23 and the lane's own bench (nine runs) adds 2. Coverage passes at 96.1% of
lines and 95.9% of branches.

We looked for an input sequence within the interface rules that tells each
survivor from the design. A probe bench outside the repository watched each
survivor's trigger condition inside the design over all twelve top-level runs
(eight lanes each) and five of the nine lane runs; none of the conditions
occurred. Coverage agrees: the second-stream path of the deskew FIFO and the
receiver's full flag are never reached.

============================== ============================================== ==================================================
survivor                       what differs                                   what the interface rules exclude
============================== ============================================== ==================================================
stream word count (deskew      bit 3 of the count's decrement inverted: a     a release while the current stream still has
FIFO)                          stream that starts at 31 ends after 24 words   words; the sequencer releases only after the
                                                                              previous position's 32 accumulates
divider 0's compare (solver)   one propagate bit of the compare stuck at 0    X_0 of at least 268,175,360 with X_2 2,032 to
                                                                              2,047 above it; the solver's largest X_0 is
                                                                              8 x 511 x 65,535 = 267,907,080
read-pointer bit seen by the   the writer's copy of read pointer bit 0 stuck  the writer 7 or more entries ahead; it is at most
writer (elastic buffer)        at 0: a false full at 7 entries                2 ahead at the specified clocks and 5 with one
                                                                              shared test clock
word taken during flush        the take enable ignores the read side's flush  a valid read within one core cycle of the flush
(deskew FIFO)                                                                 request; the request follows the last write by one
                                                                              rx period (10 core cycles), and by one cycle with a
                                                                              shared test clock
two identical dividers         the divider select toggles every cycle, so     two pixels an odd number of cycles apart; slots are
swapped (solver)               the choice follows cycle parity                8 cycles apart and the coefficients come exactly 2
                                                                              cycles after the request
============================== ============================================== ==================================================

No test was added, because none can reach these states without breaking the
interface rules, and the design and the draw stay as they are. The miss stays
in signoff/pending with these states. The earlier bound on divider 0's
compare (268,173,440) was loose by 1,920, and the solver's largest X_0 was
given as 267,903,080; both are corrected here.
