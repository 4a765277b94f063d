First placement of the top level
================================

The top level was taken from its synthesized netlist (14,709 cells, 4,976
flops, scan ports for 12 chains of its own) to a placed design on its planned
floorplan, with the four partitions as hardened blocks, the two frame FIFO
memories, scan flops, stitched chains and the clock gates in. It was timed at
the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV, the uncertainties
of the functional constraints and the partitions' slow timing view. The
partition abstract and views are those of its first placement (1,580 x 835.38
um), so every figure that involves a partition pin is an estimate.

You can repeat the run with ``make place-top``, which writes each stage's
database and DEF to ``build/tarazed_eoc/pnr/``, ``make picture-top`` for the
picture below and ``make early-top`` for the early sign-off run. The make
rules are in ``tools/pnr_top.mk``.

.. image:: ../doc/images/tarazed_eoc_placed.png
   :width: 100%

The picture shows the partitions (grey), the memories (dark grey), the four
receivers (blue, cyan, dark and light green, west to east), the merge and
packer (red) in the strip north of the memories, the frame FIFO (violet),
registers and counters (orange), the time stamp (brown) and unnamed gates
(sand).

Floorplan
---------

The die height follows the partition: 10 + 835.38 + 20 + 300 + 10 um.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Die                                6,400.00 x 1,175.38 um
Partitions                         R0 at x = 10 + 1,600p, y = 330.00 um
Top band                           rows from y = 11.34 to 309.96 um (79 rows)
Memories                           R0, x = 2,504.51 and 3,210.00 um, y = 52.00 um
Read data registers                fixed in the row at y = 41.58 um, under their pins
Merge and packer                   fence over the memories, 8 rows, 53% full
Time-stamp counter                 fence at the ``ts_clk`` pin, 47% full
Outer receivers' stages            fences at 1/3 and 2/3 of the way to the memories
North pins                         3,072, each above its partition pin, same layer
AXI4-Lite pins                     centred at x = 1,300 um
Utilization of the band, placed    41.2% (475,796 um2 cells, 301,300 um2 memories)
=================================  ==============================================

The power grid has Metal1 rails, TopMetal1 pairs every 80 um (one in each
channel between partitions) and TopMetal2 stripes every 30 um across the
whole die, which carry the supply pins. A macro grid joins each partition's
TopMetal1 pins from TopMetal2, and Metal5 straps every 20 um cross the
memories' Metal4 pins. Both nets pass ``check_power_grid``.

Scan
----

The top's own flops are 4,859 on ``core_clk``, 87 on ``axi_clk`` and 30 on
``ts_clk``. With at most 500 flops of one clock, they need 1 + 1 + 10 chains,
which the 12 scan bits now hold. The first netlist had 8, which could not.

=============================  ============  ============================
Chain                          Clock         Flops
=============================  ============  ============================
``scan_in[0]``                 ``ts_clk``    30
``scan_in[1]``                 ``axi_clk``   87
``scan_in[2]`` to ``[11]``     ``core_clk``  485 to 486, west to east
=============================  ============  ============================

Only 14 flops of headroom are left in each ``core_clk`` chain. The order of
each chain is in ``build/tarazed_eoc/pnr/scan_chains.tsv``, no chain ends on a
synchronizer's first stage, and ``scan_en`` drives two buffers of its tree.

Timing at placement
-------------------

Setup repair on placed wires took the worst slack from -1.672 ns to the
figures below. The goal of -0.43 ns or better on ``core_clk`` is met.

====================  ============  ==========
Path group            Worst slack   TNS
====================  ============  ==========
``core_clk``          +0.459 ns     0
``axi_clk``           +1.484 ns     0
``ts_clk``            +8.581 ns     0
asynchronous (reset)  +1.206 ns     0
====================  ============  ==========

The nearest paths, by end register, with the time in ps:

=======================  ==========================  =====  =====  ======  =====  ========
End                      Start                       Slack  Logic  Buffer  Gates  Distance
=======================  ==========================  =====  =====  ======  =====  ========
``u_part3/rst_n``        ``u_core_reset.stage2``     459    0      5,087   0      4,172 um
``u_part*/col_valid``    ``col_valid`` port          472    0      0       0      10 um
``u_rx1.head``           ``u_rx0.head``              615    3,417  2,115   27     273 um
``u_merge.packet``       ``u_rx0.head``              639    3,152  3,035   25     471 um
``u_rx2.head``           ``u_rx0.head``              683    3,068  2,523   20     1,204 um
``u_merge.block_seen``   ``u_rx1.head``              751    4,246  1,704   30     1,427 um
=======================  ==========================  =====  =====  ======  =====  ========

The column inputs are fixed by the port budget (4.35 ns) and the partition
view's setup at ``col_valid`` (3.52 ns), with 10 um of wire at the top. The
released core reset reaches the far partition through 25 buffers, which the
clock tree stage will see again. The rest is the merge's pop loop: a head
register, the comparison of the four heads and the pop back into every
receiver's head, 20 to 30 gates in one cycle. Its margin of 0.6 to 0.7 ns
comes before the clock tree and extraction, so it is the first place to
look if the loop misses later, and the RTL could then register the pop.

What changed and why
--------------------

=====  ============================================  ======================================  =============
Run    Inputs                                        Placement guidance                      ``core_clk``
=====  ============================================  ======================================  =============
A      trial netlist, partition of 774.9 um          fences of registers alone               -1.510 ns
B      same                                          A, and the read data registers fenced   -15.930 ns
C      same                                          none; read data registers fixed         +0.673 ns
D      same                                          C, and fences with their own gates      +0.673 ns
E      synthesized netlist, partition of 835.38 um   D                                       +0.246 ns
F      same                                          E, and the AXI4-Lite pins moved west    +0.472 ns
G      same                                          F, and the outer receivers' stages      +0.459 ns
=====  ============================================  ======================================  =============

Until the synthesized netlist had 12 scan bits, runs A to D used a netlist
synthesized from a copy of the RTL with 52 scan bits. In run A the read data
registers of the memories were drawn 1.5 ns of buffers away from their pins,
where the 6.96 ns clock-to-output of the memory leaves no time for wire. A
fence holds only the cells put into it and keeps all others out, so in run B
the read data fence, which covered the whole strip under the memories,
pushed the merge and FIFO gates up to 2 mm away (``load_slew`` buffers of
2.6 ns each). The read data registers are now fixed in the row under their
pins, and each fence takes its registers with the gates that only they read.

Without fences the placer drew the merge and packer beside the high memory,
1 mm east of the centre, and the time-stamp counter 2.2 mm west of its clock
pin, so both got fences (run D). In run E the registers and counters sat next
to the low memory, pushing the western receive FIFOs 600 um out, because the
AXI4-Lite pins were there. With those pins at x = 1,300 um the four FIFOs
sit beside the memories (run F). Run F still left the first stage of
receiver 0 3.2 mm from partition 0 (22 buffers, 6.2 ns), because the stages
followed the promise bus (``done_latest``) towards the merge. Run G puts the
stages of the two outer receivers into small fences at even steps along the
band. The two inner receivers start above their FIFOs and need none.

Routability
-----------

A trial global route of the placed design, with the layer adjustments of
0.65 (Metal2), 0.5 (Metal3) and 0.15 above, overflows 5,237 gcells. All of
them lie in the strip under the memories (y below 50 um, x from 2,500 to
3,900 um) and at the north-east corner of the high memory, and the nets
there are mostly the frame data path and repair buffers' nets. Over nearly
the same placement the count moved between 3,713 and 5,237. Two tries did
not help: a band of 340 um with the memories at y = 92 um (4,125 gcells),
and a fence for the FIFO's output stage under the memories in a band of
310 um (6,942 gcells). This has to be solved before global routing.

Not run or not passed
---------------------

- The early sign-off run (``build/early_top_placed``) passes lock, sdc and
  exceptions and fails constrained: crossings/func finds ``core_clk`` to
  ``ts_clk`` at the first flop of the ``ts_clk`` chain, since every scan port
  is timed on ``core_clk``. On a copy of the constraints with
  ``scan_in[0]``/``scan_out[0]`` on ``ts_clk`` and ``scan_in[1]``/``scan_out[1]``
  on ``axi_clk``, all four passed.
- Hold, the fast corner, the clock tree and routing were not run.
- The partitions are timed by their views only, so paths inside them are
  left out here.
