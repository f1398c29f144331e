assertions-1: the design's own assertions fire on a bad condition
=================================================================

The testbench reaches only the ports, so two checks of the design review
stand as assertions in the RTL, active in every bench run: the coefficient
latency in the table wrapper (R1) and the Gray step of the write pointer as the
elastic buffer's read side sees it (R5). Each was inverted in a scratch copy of
commit 2ac2b34 and the workload run was built with ``verilator --binary
--timing --assert``:

::

   [106000] %Error: dps_coef_table.v:122: Assertion failed in horcajo_dps_tb.dut.u_coef: 'assert' failed.
   [2449000] %Error: dps_elastic_buffer.v:186: Assertion failed in horcajo_dps_tb.dut.u_lane5.u_elastic: 'assert' failed.

With the conditions as committed, all eleven runs pass (signoff bench, 24 of
24 items).
