mutants-1: first mutant runs at both levels
===========================================

``signoff run signoff/horcajo_dps.toml --only bench,mutants`` on commit
605823f stopped before any mutant:

::

   error run: with no mutant on, run test=workload of horcajo_dps_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL result words differ from the
   reference ... got 0000000000000000 expected 00004000000440e7

The lane configuration passed its clean run, so the fault was in a top module.
We read each top module through Yosys alone (read_slang, proc, write_verilog)
and ran the workload with that module swapped in. Only dps_ahb_regs failed.
Its staging line was written with a variable part-select
(``staging[32*window_word +: 32] <= ahb_hwdata``), which Yosys wrote out as a
shifted mask that Verilator evaluated differently, so the coefficients reached
the table wrong. Per-word enables give the same function and pass in both
readings (commit ecd3e80 onward).

Caught counts after that fix, before any test was added for them:

=========== ================ ===================
level       all (need 26)    control (need 14)
=========== ================ ===================
dps_lane    22 of 30         15 of 20
horcajo_dps 23 of 30         19 of 20
=========== ================ ===================

The survivors fall into four groups: the solver's upper multiplier and divider
bits, which the small counts of a one- or two-subframe frame never reach;
reset values and resets of single registers; the scan outputs, which are held
at 0 and were not checked; and logic that no input can reach (a reset
synchronizer's first stage, the solver clear that the subframe-0 write always
overwrites, the bank chip enable while idle).

Tests were then added for the survivors that an input can reach: a
lane-level bench (tb/dps_lane_tb.v) that drives dps_lane through its ports
with full 16-bit counters, every bin and the division edges; a check of
scan_out in every cycle; negative coefficients in the top-level bench's table;
and a run with test_mode high. Commit 93b6c10:

=========== ================ ===================
level       all (need 26)    control (need 14)
=========== ================ ===================
dps_lane    24 of 30         15 of 20
horcajo_dps 26 of 30         19 of 20
=========== ================ ===================

The top passes. The lane's six survivors stay listed in signoff/pending: three
change no output that any test found (the divider's compare wrong only where the
quotient is 255 anyway, the two identical dividers taken in the other order, a
word written during flush and overwritten before it is read), two need a state
that the interface rules out (a full elastic buffer, whose reader pops every
cycle; a release while a stream runs), and one is the first stage of the rx
reset synchronizer. The lane's figure counts the lane-level bench, which an
extra bench is; at a release only the design's own bench counts, and there the
lane stands at 22 of 30.

The scan_out check holds for the RTL, where scan_out is held at 0. Once chains
are stitched, the final netlist drives scan_out from the chains, so the gate
simulation of that netlist will need scan_out gated by scan_en or the check
narrowed. This is not run yet.
