Routing the top level
=====================

This record takes the top level from the placement of
``runs/tarazed_eoc_place.rst`` towards a routed, signed-off layout. It
covers the routability problem of that placement, the floorplan that
replaced it, the clock tree and the global route. Runs were judged by a
global route of the placed or clock-treed design, at the slow corner for
setup and the fast corner for hold, with the partition views of the day
(their height went from 835.38 to 842.94 um during this work, which moved
the die by the same amount).

You can repeat the runs with the rules in ``tools/pnr_top.mk``: ``place-top``,
``route-top``, ``finish-top``, ``routed-picture-top``, ``timing-top`` and
``signoff-top``. Trial global routes in the tables below use the placement's
own settings and the trial layer adjustments (Metal2 0.65, Metal3 0.5, 0.15
above) unless a row says otherwise.

Diagnosis
---------

The overflow of the handed-over placement (5,850 gcells, 16,378 tracks with
this router) had one cause at the start and several behind it, each found
by tracing the nets of the overflowing gcells back through their buffers to
the registers at both ends.

1. The frame FIFO's prefetch buffer (4 x 64 registers) and its output
   register had no room under the memories (nine rows, one of them the
   fixed read data row), so the placer put them in one heap east of the high
   memory. Every frame bit then ran under both memories twice: from the read
   data register to the heap and back to its ``frame_data`` pin.
2. With room alone (memories raised), the heap only moved west. The read
   path is now stacked bit by bit under each ``B_DOUT`` pin: read data,
   four prefetch registers and the output register in every second row,
   the ``frame_data`` pin below, each clock gate in the free row under its
   six registers.
3. The merge's comparison of the four heads was not in the merge fence (its
   gates also feed the receivers' pop), so it sank into the rows under the
   memories and pulled all four head buses there. The fence now takes the
   gates between the heads and the merge registers, and the head registers
   with the gates of the pop.
4. Synthesis shares one tie cell among many pins; split by repair after the
   fences existed, the memories' 512 ties stacked up beside the memories and
   their wires ran under them. Ties are now split before the fences and the
   memories' ties fixed in the row under their pins.
5. The placer kept the buffers that timing-driven placement built before the
   cells had spread. Its ``scan_en`` tree drove flops on both sides of the
   memories from one heap of 815 buffers next to the pin. With those
   buffers dropped, repair_design builds the trees on the final places, and
   the trial overflow fell from 1,000 to 2,000 tracks to 190 to 280.
6. The registers and counters spread 1.2 mm from the AXI4-Lite pins and
   filled the rows west of the memories, which pushed receiver 1's FIFO east
   of the memories while its input stages stayed west. They are fenced at
   the AXI4-Lite pins.
7. The rows that are left are few, so the band's height follows the cut
   demand: 250 to 380 nets cross the merge rows and the channel above them
   near the memories' upper corners, and 170 to 250 cross the rows under the
   memories. With the trial adjustments, 24 merge rows and 16 read rows
   left 300 to 700 tracks of overflow, fewer rows left 2,000 to 6,000.

Placement changes
-----------------

========================================================  ===========================  ===================
Change                                                    Trial gcells / tracks        ``core_clk`` placed
========================================================  ===========================  ===================
handed-over placement (band 300 um, 9 read rows)          5,850 / 16,378               +0.459 ns
memories raised to 13 read rows, 60 um gap                6,447 / 20,389               +1.206 ns
read path stacked under the pins                          3,077 / 6,086                +1.206 ns
merge's comparison in the merge fence                     3,581 / 8,469                n/a
FIFO fenced under the memories                            3,880 / 9,922                n/a
receive FIFOs fenced beside the memories (dropped)        14,700 / 101,332             -1.945 ns
registers and counters fenced at the AXI4-Lite pins       3,154 / 8,558                +1.207 ns
one tie cell a pin                                        1,884 / 3,535                +1.207 ns
18 read rows, 20 merge rows (band 375.56 um)              573 to 1,034 / 803 to 1,730  +1.207, -0.970 ns
head registers and the pop in the merge fence             n/a                          +0.957, +1.207 ns
timing-driven placement's buffers not kept                165 to 187 / 187 to 276      +0.957, +0.593 ns
16 read rows, 24 merge rows, ties fixed, test pins moved  n/a / 370 to 445             +0.790 ns
========================================================  ===========================  ===================

Where a row gives two figures they come from two seeds of the placer, which
moved the trial overflow by up to a factor of two over the same floorplan;
no change was kept on one seed alone. Fences around the whole receive FIFOs
failed because their own repair buffers overfilled them. A density of 0.5,
padding every cell by a site, and routability-driven placement were tried
and each made the overflow worse.

Clock tree
----------

The tree reaches 4,954 sinks of ``core_clk`` (the top's registers, 724 clock
gates, the memories and the four partition pins) and 30 of ``ts_clk``. Its
first form put the frame path's clock gate (``u_path_gate``) three buffers
down the tree, and behind it the memories, the FIFO's and the merge's own
gates took another 2.4 ns, so those registers came 0.8 to 2 ns after the
band's mean arrival and the frame outputs' registers broke the clock check
of sign-off. The gate now stands at the foot of the gap between the memories,
by the ``core_clk`` pin, and hangs on the port's net. The tree builder also
set the buffers under the FIFO's clock gates outside the fences, beside the
memories, and their 130 clocks ran back under them; such buffers now move
into the fence of their loads. The tree's wires keep the default rule.

The partition view's ``max_clock_tree_path`` (1.34 to 1.44 ns at the slow
corner over the views of the day, midway between early and late) is read
from the Liberty file. After the tree, each partition's clock pin gets delay
cells until its registers lie within 0.1 ns of the top registers' mean
arrival (0 to 2 cells a partition). Without them the partitions' registers
came 0.3 to 0.4 ns early and ``col_token`` failed hold at its port. Hold
repair padded the column lines from the band 850 um away, and their wires
crossed the partitions (102,386 tracks of overflow); those nets are now
kept from repairs.

=====================================  ============  ============  ============
After the tree                         Setup WNS     Hold WNS      Hold buffers
=====================================  ============  ============  ============
first tree, hold margin 0.1 ns         0.00 ns       -0.05 ns      1,060
gate hung on the port, lines kept      +0.14 ns      +0.01 ns      542
=====================================  ============  ============  ============

Global route
------------

The band has two horizontal signal layers (Metal3 and Metal5) and over the
memories a single vertical one (TopMetal1, 2.2 tracks in a 7.2 um gcell).
After the tree, with the trial adjustments, global routing overflowed as
below. Each row adds to the one above it.

===================================================================  ==========
Global route of the clock-treed design                               Overflow
===================================================================  ==========
hold buffers on the column lines                                     102,386
column lines kept from repairs                                       4,878
tree without the non-default rule                                    1,324
tree buffers in their loads' fences                                  282 to 667
test and reset pins beside the AXI4-Lite pins                        39 to 48
Metal3 0.2, Metal5 0.05, TopMetal1 0                                 8
Metal4 0.1, Metal2 0.55                                              5 to 11
memories' outer edges on whole gcells                                1
===================================================================  ==========

The last overflow lies in single gcells of capacity 11 to 17 at the
memories' upper corners and in the gap between them. A corner density of
0.2 in place of 0.3 gave 3 on its draw, so it was not kept.

Where it stands
---------------

=========================================  ==============================================
Figure                                     Value
=========================================  ==============================================
Die                                        6,400.00 x 1,266.06 um (partition 842.94 um)
Top band                                   383.12 um: 16 read rows, memories, 24 merge rows
Memories                                   R0, x = 2,498.40 and 3,216.91 um, y = 75.82 um
Band utilization, placed                   33.3% (495,084 um2 cells, 301,300 um2 memories)
``core_clk`` setup, placed                 +0.702 ns
Tree latency, ``core_clk``                 0.94 to 3.93 ns, mean of registers 2.60 ns
Setup WNS after the tree                   +0.56 ns (slow), TNS 0
Hold WNS after the tree                    -0.10 ns (fast), column inputs of the partitions
Hold buffers                               692
Partition diodes                           553
Global route overflow                      1 gcell, 1 track (Metal2 0.55, Metal3 0.2, Metal4 0.1, Metal5 0.05, TopMetal1 0)
=========================================  ==============================================

The hold miss at the fast corner is on ``col_data`` and ``col_valid`` into the
partitions, whose nets are kept from repair. Balanced at the slow corner,
the partitions' registers lie within 0.1 ns of the top's mean arrival there,
but at the fast corner their own tree (0.58 ns) makes them 0.16 ns late
against a minimum input delay of 0 from that mean.

Not run or not passed
---------------------

- Detailed routing, the final files, the GDS merge, the routed picture and
  the sign-off had not run when this record was written.
- Flat timing (``scripts/flat_timing.tcl``) needs the sign-off runs'
  netlists and parasitics of both levels, which did not exist yet.

Routed top on the frozen RTL
----------------------------

The stages were run again from the floorplan on the netlist synthesized from
the frozen RTL, after the last overflowing gcell was cleared: the merge's
clock gates and the clock buffers whose loads sit in one fence now stand in
that fence, and the grid shapes in the empty places beside the FIFO SRAMs
are taken out before routing. Detailed routing, fill and the GDS merge with
the routed partition's GDS then completed. Sign-off's slack, electrical and
clock checks on that layout (run T4 in the table of runs) read:

==============================  ===========================================
Item                            Result
==============================  ===========================================
setup, every mode and corner    +0.433 ns, TNS 0
hold, every mode and corner     +0.014 ns
port buffers                    3,167 ports meet logic with no buffer
port skew, ``core_clk``, slow   1.196 ns, frame output registers at 1.379 ns
                                against a mean of 2.575 ns (limit 0.5)
clock slew, typical             497.8 ps at three receiver count registers
                                (limit 150)
==============================  ===========================================

An earlier whole sign-off run (T3) had been started on a layout built from a
netlist synthesized before the last two RTL changes. Its equivalence with
the RTL, its gate-level runs and its power and IR checks failed for that
reason alone; lock, design, size, antenna, equivalence with the synthesized
netlist, placement, grid, parasitics, corners, routing, LVS, bench, macros,
coverage, mutants, exceptions, constrained and sdc passed. It was stopped
before its DRC finished. The whole sign-off of the top on the frozen RTL has
not been run, so DRC, IR drop and power of the routed top are unmeasured.

The frame output registers sit in the frame FIFO's fence under the SRAMs,
clocked through the path gate that hangs on the clock port, and so reach
their clock 1.2 ns before the band's mean. The column ports run straight
into the partitions' pins, 10 um from the die edge, with no room for a row
of buffers of the top's own. Both need floorplan work, listed in
signoff/pending.
