top-route-12: shift-mode hold repaired on the routed top
========================================================

make-signoff-4 missed shift-mode hold at the top by up to 51.9 ps at FF, on
paths from the table's access registers and the crossing synchronizers
into u_ahb_regs. In shift mode scan_clk reaches both clock muxes, and the
AHB tap, balanced to the core registers in functional mode, then clocks
u_ahb_regs about 160 ps after the local tap clocks u_coef. The only
shift-mode hold repair after the clock tree stage (5_4_eco_route) works on
global-route wires, ahead of two more rounds and a full route.

Fix
---

A new stage, 5_7_eco_shift, runs after the flat round on the routed
database: the parasitics are extracted in a session of their own, hold is
repaired in shift mode with the hold cells freed, and only the changed nets
are routed again. A first trial that extracted in the same session stopped
in detailed routing: the router found the pins of untouched nets off their
guides and a broken net at ahb_hwdata[0]. The paths repaired join the core
and AHB trees, which the functional mode clocks apart, so the delay cells
take no functional setup.

The stage ran on make-signoff-4's databases of 5_6_flat_eco (build copied,
the stages before it adopted), 8 threads:

::

    ECO SHIFT HOLD BEFORE   worst slack min -51.86
    [INFO RSZ-0032] Inserted 44 hold buffers.
    ECO SHIFT HOLD AFTER    worst slack min 6.13
    ECO SHIFT HOLD 44 cells added, moved or resized, 88 nets with new guides

Detailed routing ended with 0 violations after three passes (203, 141,
141, 0). The final stage reports +5.25 ps of functional setup and +6.56 ps
of hold (+4.96 ps and +6.87 ps in make-signoff-4).

Sign-off
--------

``signoff run signoff/horcajo_dps.toml -j 6`` on this top, with
make-signoff-4's lane sign-off beside it:

====================== ====================================== ======================================
figure                 top-route-12                           make-signoff-4
====================== ====================================== ======================================
verdict                FAIL on record, open on levels,        FAIL on slack, open on levels,
                       28 passed                              27 passed
top hold, shift        +6.6 ps SS, +9.5 TT, +6.4 FF           -37.3 ps SS, -46.8 TT, -51.9 FF
top setup              +4.3 ps SS (shift), +6.0 ps (func)     +4.3 ps SS (shift), +5.0 ps (func)
top hold, functional   +6.6 ps SS, +14.3 TT, +6.9 FF          +9.0 ps SS, +14.0 TT, +6.9 FF
IR drop                1.94% VDD, 1.50% VSS                   1.94% VDD, 1.50% VSS
====================== ====================================== ======================================

The record check compares a run against runs/signoff.csv, which holds
top-route-9's figures, since this run was not made with ``--record``: cell
area 2,641.7 um2 against 2,450.8, power 150.8 mW against 112.3 (the lanes
now count at their own bench's 12.36 mW each) and wire length 559,410 um
against 547,850. Every other check passed, DRC and LVS among them, with
port skew 70.5 ps (hclk, limit 200) and clock slew 41.2 ps at TT.

Flat timing (``make flat-timing`` on these sign-off outputs) passes in both
modes: setup +4.8 ps (SS), hold +6.0 ps (SS) and +6.9 ps (FF) in func, and
in shift setup +4.3 ps and hold +6.0 ps (SS) and +6.4 ps (FF).

Not run
-------

- Flat clocks: the stage touches no clock net, so core_clk stays as in
  make-signoff-4 (769.7 ps and 281.9 ps), which rules this layout out as a
  release however its other checks come out.
- The views, scan shift, four-state and the other own checks, and ``make
  signoff`` on a commit with this stage.
