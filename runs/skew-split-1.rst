skew-split-1: core_clk's flat skew in top-route-13, split by sink group (a study)
===================================================================================

top-route-13 misses the flat core_clk skew limit by 40.1 ps (140.1 ps
against 100). This study asks which sinks set that figure. Nothing here is
in the flow, and no database was changed.

Method
------

``make flat-clocks`` reads every register and macro clock pin. For this
study a copy of scripts/flat_clocks.tcl took two more lines after the line
that sets each sink's group, so that a run can leave sinks out by group or
by name::

    if {[info exists ::env(KEEP_GROUPS)] && ![regexp $::env(KEEP_GROUPS) $group]} continue
    if {[info exists ::env(DROP_NAMES)] && [regexp $::env(DROP_NAMES) $name]} continue

Every run read top-route-13's sign-off netlist and SS parasitics with those
of make-signoff-4's lane, as ``make flat-clocks`` does, at SS with the 5%
derate. The run with no filter gave the check's own figures (579.8 ps and
140.1 ps), so the copy reads as the check does. Stage arrivals come from
the same session in OpenSTA, at the outputs of the cells on the path to
u_lane1/scan_lockup_0.

Sinks left in
-------------

=============================== ============= ========= ========= ==================================================
sinks                           insertion ps  skew ps   spread ps worst pair (late, early)
=============================== ============= ========= ========= ==================================================
all (the check)                 579.8         140.1     159.6     scan_lockup_0, u_coef/access_read_data[4]
partitions' registers           555.8         104.6     129.7     u_lane5/scan_lockup_0, a u_lane1 deskew register
partitions' registers, SRAMs    555.8         104.6     129.7     as above
partitions' registers, no       529.6         78.4      103.5     a u_lane5 deskew register, a u_lane1 deskew register
lockup latch
lane 1's registers alone        548.3         80.6      122.2     u_lane1/scan_lockup_0, a u_lane1 deskew register
every sink but lockup latches   555.7         116.0     135.5     u_bank0/u_sram/clk, u_coef/access_read_data[4]
every sink but lockup latches   555.7         115.6     135.1     u_bank0/u_sram/clk, u_merge/pixel[0]
and the table's registers
=============================== ============= ========= ========= ==================================================

Without the lockup latches the partitions' registers arrive 426.2 to
432.2 ps early and 522.7 to 529.6 ps late in the eight lanes. Each lane's
core_clk lockup latch (scan_lockup_0, a DLLx1 that opens on the falling
edge) arrives 548.3 to 555.8 ps late, 19 to 26 ps after the lane's latest
register. So the "partitions' registers 548.3 to 555.8 ps late" of the
top-route-13 record are the lanes' lockup latches; their rising-edge
registers end at 529.6 ps. Without lockup latches the top's own 1,484
registers span 420.2 to 555.6 ps and its nine SRAM clock pins 441.2 to
555.7 ps (the table's SRAM the earliest, the banks from 466.7 ps).

Where the falling edge is lost
------------------------------

Late arrivals at SS on the path from the port to u_lane1/scan_lockup_0,
counted from each edge of the source:

==================================== ========= ========= ==========
output of                            rise ps   fall ps   fall less
                                                         rise
==================================== ========= ========= ==========
clock mux (AO21x2)                   32.5      38.4      5.9
trunk buffer 0 (BUFx16f)             55.9      63.4      7.5
trunk buffer 3                       145.1     160.0     14.9
centre buffer                        189.8     207.7     17.9
quarter buffer                       254.7     278.8     24.1
eighth buffer                        294.9     322.1     27.2
pin driver of lane 1                 324.0     353.6     29.6
lane 1's first tree buffer           406.5     444.5     38.0
its leaf buffer                      502.8     545.7     42.9
scan_lockup_0/CLK                    505.4     548.3     42.9
==================================== ========= ========= ==========

Every buffer passes the falling edge a few ps more slowly than the rising
one, so a latch that opens on the falling edge ends about 43 ps after a
register on the same leaf: 29.6 ps from the top's tree and 13.3 ps from the
lane's.

What it shows
-------------

- The partitions alone already miss the limit (104.6 ps), and only through
  their lockup latches. With the rising-edge registers alone they give
  78.4 ps.
- A top tree whose buffers pass both edges alike (the aim of the fourth
  form's inverter pairs) would take about 30 ps off each lane's lockup
  latch, which then lands at about 519 to 526 ps late, inside the lanes'
  rising-edge span. This is an estimate from the table above, not a run.
- The top's own sinks then set the skew: its registers from 420.2 ps early
  and the SRAM clock pins to 555.7 ps late have to come inside the lanes'
  426 to 530 ps, and the top's lockup latches with them.
- The lane's own tree need not change for the limit on these figures: its
  registers give 78.4 ps across the eight lanes, about 20 ps under the
  limit.

A what-if on the same netlists
------------------------------

In the same OpenSTA session, the 31 drivers of the top's tree on the way
to the pins, the SRAMs' band buffers and the far taps (BUFx16f and
BUFx12f) were swapped for INVx13_ASAP7_75t_SL with ``replace_cell``, on the
same wires and parasitics, so that every path from the mux to a partition
pin passes eight inverters. No layout was built. Flat clocks at SS:

=============================== ============= ========= ==================================
sinks                           insertion ps  skew ps   note
=============================== ============= ========= ==================================
partitions' registers           547.0         96.4      worst pair two deskew registers;
                                                        lanes 409.8 to 417.9 ps early,
                                                        536.2 to 547.0 ps late
all                             606.1         156.9     a table register late; the taps'
                                                        chains were set for the buffers
=============================== ============= ========= ==================================

The lockup latches stop being the lanes' latest sinks (u_lane1/scan_lockup_0
at 534.0 ps on its falling edge against 518.7 ps on its rising edge), but
the gap between late and early arrival at lane 1's pin grows from 41.6 ps
to 70.4 ps, so the partitions give 96.4 ps rather than about 80. That
growth was not traced; the inverters' larger inputs on wires sized for
buffers are one candidate. An inverter tree has to be sized for its own
wires, and this swap is no estimate of one.
