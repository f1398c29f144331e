counter-flood-1: the event counters through 0x8000 and into saturation
======================================================================

With the sequencer's saturating add judged on bit 15 of the sum in place of
bit 16 (tests/faults/counter_saturation_bit15.patch), every event counter
reads 0xFFFF from 0x8000 on and wraps on its next count. No run of the
top-level testbench checked a counter above 23, so the fault passed every run.

The errors run now ends with two discard floods after its counter clear:
every lane sends 4,100 SOP words and an EOP, each SOP ending the packet that
the one before it opened and the EOP ending the last one short, so that each
flood adds 32,800 discards. CRC_ERRORS must read 32,800 after the first and
0xFFFF after the second (65,600 discards), with FILL_PACKETS and OVERFLOWS
still zero. The run simulates 111 us in place of 28 us.

``make counter-bad`` builds the bench on a copy of the RTL with the fault
(Verilator 5.046, ``--binary --timing``) and must fail the errors run on the
first flood's read alone. Lines of that run on commit 16da3e5::

   counter 0x020 read 31, expected 32800 to 32800
   BENCH FAIL event counter (test errors, 69044000 ps)

The target took 104 s, of which the run 4.1 s.

On the RTL as committed, ``signoff run signoff/horcajo_dps.toml --only
lock,design,bench,mutants,coverage`` (commit 16da3e5, its own output folder):
SIGNOFF PARTIAL, 5 passed. The twelve runs pass and take 24.6 s of RTL
simulation together (the errors run 7.1 s); coverage 96.96% of lines and
95.84% of branches; mutants 27 of 30 and 19 of 20 in control logic, the same
as in top-route-16.

``signoff run signoff/horcajo_dps.toml --only gatesim`` on a netlist from
``make top-synth`` at this commit: the twelve runs pass on files.synth from
three random starts and from all ones (the errors run 9.3 to 10.0 s each).
The check itself stands as an error, because the final netlist needs the
routed top, which was not built here; gate simulation of the final netlist
with the new errors run was not run.
