lane-route-2: dps_lane with shift-mode hold repair and port buffers, and its sign-off
====================================================================================

``make lane-final lane-abstract`` at commit 50f905d, 8 threads, then
``signoff run signoff/dps_lane.toml --record -j 4`` (runs/signoff.csv). The
lane was rebuilt twice in this pass. The first rebuild (commit 7499ee5) added
the shift-mode hold repair after the tree and buffer_ports at placement; its
sign-off failed three checks, whose causes the second rebuild mends:

- crossings: ``u_elastic.read_pointer[3] (core_clk) to
  u_elastic.g_read_pointer_sync[3].u_sync.stage1 (rx_clk)`` was unlisted. The
  read pointer's top bit equals its Gray code's top bit, and synthesis kept one
  register for both. The bit is now listed with the Gray pointer.
- electrical: 40 pins over the 320 ps slew limit at FF, worst
  ``u_term_residue/_72_/C 0.3631 ns``, all loads of one TIELOx1 that tied a
  constant across the three solver rows (SS read 313 ps against a higher
  limit). Placement now runs repair_tie_fanout, one tie cell per load (123
  TIELOx1 and 53 TIEHIx1).
- slack: shift hold -2.4 ps at FF, scan_in[2] into the first flop of chain 2.
  The shift-mode margin was raised from 10 to 20 ps.
- gatesim, which failed in every run from a random start in the table's
  one-hot assertion: a start state of the table's reset synchronizer gave
  reset_n a low pulse of up to two cycles, which armed the check before the
  bench's reset. The assertions now arm after four reset cycles in a row (the
  specification's shortest reset is 32).

Layout
------

- Placement: 451 input and 206 output port buffers (BUFx2), 4,020 um2, 59%.
- Tree: 2,779 hold buffers in func mode. Shift-mode repair then started from
  -366.2 ps and inserted 2,957 hold buffers to reach +19.9 ps: with the 20 ps
  margin it also lengthens scan paths that the func repair left at 10 ps, so
  most of these buffers serve the margin, not the 33 receiver inputs.
  4,824 um2, 70%.
- Global route: no overflow::

     M2   156308   70648   45.20%   0
     M3   239082  121802   50.95%   0
     M4   182948   28423   15.54%   0
     M5   176081   23418   13.30%   0
     M6   111720    3242    2.90%   0

  Setup +1.8 ps and hold +10.6 ps after its repairs (global-route RC).
- Detailed route: 0 violations after 46:55 minutes, no antenna violation.

Sign-off
--------

``SIGNOFF FAIL dps_lane``: 22 checks pass; gatesim and electrical fail only
because their pending rows no longer fail (the rows were then removed); open:
mutants (25 of 30, as before) and slack (one shift hold endpoint at FF,
-0.12 ps, kept in signoff/pending).

=============================== ============== ==============
figure                          lane-signoff-1 this run
=============================== ============== ==============
setup WNS func SS               +65.7 ps       +3.6 ps
setup WNS func FF               +177 ps        +142 ps
hold WNS func SS / FF           +3.9 / +2.0 ps +25.4 / +6.7 ps
hold WNS shift SS / FF          -369 ps        +2.8 / -0.12 ps
core_clk mean arrival SS        204 ps         204.9 ps
rx_clk mean arrival SS          136 ps         135.7 ps
clock slew TT (limit 60 ps)     \-             26.4 ps
cell area                       4,433 um2      4,788 um2
synthesis cells                 25,219         25,225
power                           7.16 mW        7.20 mW
wire length                     \-             142,300 um
=============================== ============== ==============

The worst setup path is the coefficient input coef_data[132] into its pin
register, whose 700 ps budget leaves the lane little; it lost 62 ps to the
extra hold buffers and the second wire repair at global route. The next
layout pass moves the shift-mode hold repair to global route with the
functional margin, which should need far fewer buffers.
