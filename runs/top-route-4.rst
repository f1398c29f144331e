top-route-4: the top's clock, shift hold and electrical misses at their causes
=============================================================================

The top built again from synthesis on the lane of lane-route-3 (commit
37e7e50, RTL of 50f905d with the partitions' scan chains connected in the
top's RTL). It answers the misses of top-signoff-1 class by class. Each fix
was judged at the tree or at global route on scratch copies of the stages
before it went into the flow.

Clock trunk
-----------

On the routed database of top-signoff-1 we traced every trunk net. The
trunk's horizontal run took M4 at single width (80 um spans of 81 to 86 um
of M4 each), because the clock layer range began at M4, and each 80 um stage
cost 36 to 40 ps. The branch nets, which reach the partitions' clock pins,
were routed as signal nets on M2 and M3 (79 to 115 um of M2), since the
router keeps a net that reaches a clock pin to the signal layers. Wire repair
at global route had put length buffers on three of the four branch nets, and
the bank clock chains started at the banks, 90 um up, so the branch of lanes
2 and 3 carried 270 um of wire. Arrivals on that database at SS:

=========================== ========== ==========
point                       west       east
=========================== ========== ==========
centre buffer output        234.4 ps
quarter buffer input        287.5 ps   324.6 ps
eighth buffer inputs        341, 344   396, 394
partition clock pins        386-397    446-453
=========================== ========== ==========

The fixes, in the order they were found:

- clock layers M5 to M7, so the trunk runs on M6 at double width, with
  repeaters evenly spaced at most 120 um apart (the last span had been 178 um
  and took a repair buffer);
- the trunk runs west along the north edge and drops to the band at the
  centre, clear of the partitions' tree;
- a buffer beside each partition's clock pin, so that the branch nets carry
  no clock pin and route on M5 to M7;
- the bank chains start on the band beside their branch, and every trunk net
  is dont_touch once the tree is built;
- the local tap is fed from the trunk's drop ahead of the centre buffer, since
  its delay chain on the centre's net slowed the east half by 34 ps;
- a balance stage at global route (balance_top.tcl) moves the local and AHB
  taps to the partitions' registers on routed wires.

Global-route figures of the scratch builds, partition pins at SS:

=============================================== ============== =========
build                                           partition pins east late
=============================================== ============== =========
top-signoff-1, routed and extracted             386-453 ps     yes
trunk along the band, M5 to M7                  399-447 ps     yes
trunk along the north edge, dropped at centre   364-422 ps     no
as above, buffer beside each partition pin      385-437 ps     +34 ps
=============================================== ============== =========

The last row's east half was late because the local tap hung on the centre
buffer's net. The tap now takes the trunk's drop, and the flow was built with
that; its partition pins were not measured separately at global route.

Shift-mode hold and the AHB tree
--------------------------------

In shift mode scan_clk drives both clock muxes. The AHB tap had no delay, and
top-signoff-1 missed shift hold by 279 ps on 348 endpoints. The tree stage now
delays the AHB tap until its registers' insertion from the AHB mux equals the
core registers' insertion from the core mux. Measured first, before the AHB
root's 300 um wire was buffered, the AHB registers read 160 ps late, and the
tap got too few buffers (shift hold -164 ps before repair); the clock nets are
now repaired ahead of the balance. The table took the nearest leaf and was
clocked 127 ps after the top's registers; it now has a chain from the local
tap, balanced like the banks. Six address-phase registers by the AHB pins,
250 um from the AHB centroid, made the tree builder clone the AHB tap; they
move beside it before the tree.

========================== ============== =============== ===============
run                        shift hold      shift hold      func hold
                           before repair   buffers         buffers
========================== ============== =============== ===============
top-signoff-1              -279 ps         4,004           not read
top-route-4                -50 ps          2,179           115
========================== ============== =============== ===============

Resets, scan and electrical
---------------------------

- hresetn is released on an hclk edge (interface specification, Resets) and
  the register file resets on the port, so the SDC times it as an AHB input;
  the asynchronous entry went, and with it the 376 crossings into the register
  file.
- The reset synchronizers were held in the clock entry's region at the
  corner, where the core one took a leaf of its own 90 ps late. They are now
  placed with their loads.
- Each top chain enters its lane in the RTL and runs through the lane's four
  chains before the top's flops, so the netlist matches the RTL at the 32
  partition scan inputs. The lockup latch after each lane sits beside its last
  chain output on the lane's branch.
- scan_clk has its own port buffer, put in by odb since insert_buffer refuses
  the dont_touch clock muxes.
- The slew of the coefficient path (456 ps) was seen only on extracted wires.
  The balance stage repairs slew once more with a 15% margin.

Results
-------

The top routed with 0 detailed-route violations (commit 37e7e50, final report
of the flow at SS): setup -15.1 ps, hold -0.4 ps, core_clk insertion
613.6 ps mean from the port. Sign-off (everything but drc in one run, drc in a
run of its own) gave 16 passed and these failures:

=============== ============================================ =============================================
check           top-signoff-1                                top-route-4
=============== ============================================ =============================================
gatesim         pass                                         final netlist fails every test
structure       11 constant outputs (listed since)           7 scan_out ports with two drivers
crossings       376 unlisted (hresetn)                       3 unlisted, through the scan lockups
slack           setup -24.5, shift hold -279 ps              setup -15.6 (m_axis_tready into the merge),
                                                             func hold -0.4 SS, shift hold -1.2 ps FF
electrical      140 pins over 320 ps, worst 456 ps           18 pins over, worst 344 ps (one BUFx5, 35 loads)
clocks          90 ps port skew, 84 ps clock slew            74 ps clock slew at TT on 8 merge registers
equiv, rtl      32 partition scan inputs differ              pass (pending rows no longer fail)
power, ir       pass                                         not run, the workload fails on the netlist
drc             0 in the sampled windows                     8 of M6.W.3 (wide M6 of even width)
=============== ============================================ =============================================

The gate-level failure decided the run. The stitch took each scan_out port
off its partition's chain output, but that net kept the name scan_out[k].
The written netlist then read it as the port's bit, so the port's new buffer
and the partition's last chain flop both drove it, and the flattened
simulation merged it into the partition's own logic. The scan trace looped
on chains 1 to 7 and the flat checks stopped on drivers without parasitics.
Chain 0 escaped only because a port buffer had given its net another name.
The next build renames the partition's net, and the stitch now stops on any
net that is named as a port it does not carry (seen to fail on this run's
placement with the rename taken out).

The clock slew has one cause: a 43 um leaf cluster whose far eight registers
read 74 ps at TT. The tree builder's cluster span drops from 50 to 25 um at
the top. The slew on the merge's BUFx5 and the setup path, which carries two
hold buffers from the repairs, are left to the new ECO stage.

What failed or was not done
---------------------------

- A post-route ECO (extraction, rebalance, repairs and incremental detailed
  route) ran on an earlier build of this series. Its balance and repairs
  worked, but its detailed route first stopped on a port net whose pins had
  changed, and once those nets lost their wires too, it rose to 821,876
  violations in its first pass and was stopped. The balance moved to global
  route instead; the last violations are still to be fixed by an ECO on the
  routed database.
- Rebalancing the table and the banks at global route stopped the session
  with a floating-point exception, so they keep the tree stage's chains.
