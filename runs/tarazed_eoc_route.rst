Routing the top level
=====================

This record takes the top level from the placement of
``runs/tarazed_eoc_place.rst`` to a routed layout and its sign-off. It
covers the routability problem of that placement, the floorplan that
replaced it, the clock tree, the global and detailed route, the final files
and the sign-off runs. Runs were judged by a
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

Clearing the last overflow
--------------------------

The handed-over run left one track in one gcell, beside the high memory's
east edge just under its top:

::

    violation type: Vertical congestion
        comment: capacity:16 usage:17 congestion:1
        bbox = (3909.6000, 288.0000) - (3916.8000, 295.2000) on Layer -

The four columns of gcells east of the memory had vertical capacities of
20, 16, 12 and 20 tracks at that height. The TopMetal1 pair at
x = 3,916.8 um stands inside the thinned corner, 14.4 um from the memory,
and its stack down to each rail blocks about five Metal2 and five Metal4
tracks of its own column and the TopMetal1 tracks of the column beside it.
The corner itself holds no cell, because the legalizer keeps every cell out
of the area that the placer only thins to 30%. 69 nets crossed the
memory's top line in those four columns, against about 68 tracks:

=====  ==============================================================
Nets   Kind
=====  ==============================================================
10     gated clocks of the merge, whose clock gates stood at the
       memories' lower outer corners
15     the eastern receivers' slot read-out into their heads in the
       merge fence
10     time-stamp and reset lines to partition 2 from buffers at the
       memory's lower corner
8      write data from the packer to hold cells beside the memory's
       lower corner
26     repair buffers and gates between the merge rows and the cells
       piled beside the memory
=====  ==============================================================

The fix takes the grid out of the places where no cell can stand. After
placement and the tree, ``8_route`` removes every grid shape below the
TopMetal1 stripes that lies wholly inside the two thinned corners or the
gap between the memories, with the gap's own rows and rails, and ends the
corners' stripes at the corners' foot (1,108 shapes and 60 rows). The
corners' rails stay fed from the next pairs, 80 um out. The merge's clock
gates now join the merge fence before the tree (``7_cts``), which also took
a 1.3 mm enable wire out of a path that missed setup by 1.8 ns.

The grid goes only at routing because the wire estimates of placement and
of the tree's repairs read it. Taken out at the grid stage, it moved the
repairs, and the overflow went to the read rows (8 tracks). The tries
below were judged at the global route after the tree, on the netlist
synthesized before the RTL was frozen unless a row names another.

=================================================================  ===============
Try                                                                Overflow
=================================================================  ===============
handed over                                                        1
cells kept 14.4 um off the memories' outer edges                   2
thinned corners removed                                            11
clock gates in their fences at the floorplan, two draws            14, 7
thinned corners as soft blockages, two draws                       16, 8
corner stacks out at the grid stage                                8
stacks out along the memories' whole span, three draws             5, 2, 11
handed over, two more draws of the placer                          27, 32
corner stacks out at routing                                       1 (read rows)
as above, 100 rounds of the router                                 1
corner and gap grid out at routing                                 0
as above, new scan swap, clock gates in fences                     0
netlist of the frozen RTL, new fences                              0
as above, frame delays and far clock pins (below)                  1
as above, corner stripes ended at the foot                         0
=================================================================  ===============

Each stage runs with four threads, and a stage run twice on the same
inputs gave the same result. The margin at the memories' top line stays
thin, though. Beside either memory every column is within a track of its
reserve, and on the final run the global route after the timing repairs
exceeded the reserve by one track at the low memory's upper west corner
(2,491.2 um, 288 um), with the real tracks free. ``8_route`` therefore
holds the global route after the tree to the reserve and lets the detailed
router judge what the repairs add, failing the stage if it leaves any
violation.

Detailed route
--------------

Signals use Metal2 to TopMetal1, with Metal1 for pin access only, and
TopMetal2 carries the supplies alone. The flow after the tree is:

=========================================  =============================================
Step                                       What it does
=========================================  =============================================
partition diodes                           a diode at each partition input and each top
                                           gate that a partition drives (564)
grid out of empty places                   as above
global route                               must fit the reserve of every layer
repair on global routes                    setup, then hold with ``scan_en`` free and
                                           the scan ports timed for hold as in shift
antenna repair, fill                       ratio margin 10%, fill cells without decap
detailed route                             then the routing hook's repair on extracted
                                           wires (``tools/hooks/tarazed_eoc/route.tcl``)
late antenna repair                        jumpers, and a diode beside each gate still
                                           named, also inside a fence
checks                                     placement, antennas, the router's DRC check
=========================================  =============================================

The repair on extracted wires keeps 0.35 ns of setup and 15% of the load
and slew limits in hand, because sign-off times the slow corner with 12%
more wire capacitance than the flow's extraction. Without the margin the
merge's pop loop met setup by 0.15 ns in the flow and missed by 0.18 ns at
sign-off, and two nets grew to 317 fF against 300 fF. The reset trees are
kept out of that repair: it buffered them against crosstalk, which no limit
asks for, and 25 buffers in a row cost the FIFO's registers 0.32 ns of
recovery at sign-off.

After the tree the frame FIFO's output registers came 1.0 to 1.2 ns before
the top registers' mean arrival, because the frame path's gate hangs on the
clock port. ``7_cts`` now puts delay cells before each of their gates until
the middle of the branch lies within 0.15 ns of the mean (49 cells, 68
registers within -0.15 and +0.30 ns). Setup repair also drew three
registers up to 1.5 mm from their leaf buffers, whose clock pins then had
0.50 ns of slew, so each gets a buffer beside it.

================================  ===============================================
Figure                            Final route
================================  ===============================================
Router violations                 0 (0 at the router's own check)
Antenna violations                0 (one scan input needed a diode in the merge
                                  fence after the last route)
Wire length                       2.75 m, 205,790 vias
Cells                             26,220 without fill: 1,044 hold cells, 1,888
                                  clock buffers, 567 diodes
Cell area                         525,185 um2, band 34.5% with the memories
Setup, hold in the flow           +0.67 ns, +0.02 ns (extracted, nominal RC)
================================  ===============================================

The final files are in ``build/tarazed_eoc/final/`` (``tarazed_eoc.odb``,
``.def``, ``.v`` and ``.gds``). The GDS is merged with KLayout from the
DEF, the kit's cells, the memory and the routed partition's own GDS,
which is reused as it stands. ``doc/images/tarazed_eoc_routed.png`` shows
the routed top.

.. image:: ../doc/images/tarazed_eoc_routed.png
   :width: 100%

Sign-off
--------

You can run the whole sign-off with ``make signoff-top`` once no other
whole run is going, and the timing items alone with ``make timing-top``.
The runs below are in order. The first three ran on the netlist
synthesized before the RTL was frozen.

======  ==============================  ====================================================
Run     Layout                          Result
======  ==============================  ====================================================
1       first route                     setup -0.180 ns (pop loop), hold -0.028 ns (column
                                        inputs, 131 ends), shift hold -0.478 ns (scan
                                        inputs), slew 1.463 ns at memory write pins (68
                                        pins), 3,172 ports without buffer
2       scan ports, routed repair       recovery -0.320 ns (reset tree), column hold
                                        -0.028 ns
3       reset trees kept out            setup +0.035 ns, column hold -0.027 ns (158 ends)
4       whole run on run 3's layout     also failed: rtl (35 registers), gatesim (20),
                                        power and ir (workload fails), crossings, unread
                                        inputs, clocks (port skew 0.988 ns, slew 495 ps);
                                        stopped in drc when the netlist changed
5       frozen RTL, timing and clocks   setup +0.433 ns, hold +0.014 ns; port skew
                                        1.196 ns, clock slew 498 ps (3 pins)
6       whole run, frame delays         see below
7       15% limit margin, timing        see below
======  ==============================  ====================================================

Run 6 is the whole run on the netlist of the frozen RTL, with the frame
delays and the far clock pins. Run 7 is the final layout, which differs
from run 6 only by the routed repair's 15% margin on the limits, and was
checked for slack and electrical rules alone.

==============================  =================================================  ==============
Check                           Run 6 (whole)                                      Run 7
==============================  =================================================  ==============
slack                           pass: setup +0.433 ns, hold +0.014 ns              pass: +0.454
                                                                                   ns, +0.022 ns
electrical                      capacitance 317 fF and 302 fF against 300 fF (2    315.7 fF (1
                                pins, slow), 3,169 ports without buffer            pin), 3,169
                                                                                   ports
clocks                          pass, so the pending rows for port skew and        --
                                clock slew were removed
gatesim                         fail, alike on the synthesized netlist: from a     --
                                random start (seed 3) ``col_token[0]`` is high
                                right after the core reset, and the regs run
                                sees a packet of kind 11 from every start
drc                             main rules clean; extra rules one M3.d marker      --
                                at (849.1, 414.3) um, where a top wire meets
                                partition 0's pin, and two of their six parts
                                still running when this was written
lvs, routing, antenna, grid     pass                                               --
power, ir                       pass                                               --
rtl, equiv, crossings, others   pass                                               --
==============================  =================================================  ==============

The one net left over the load limit in run 7 is the scan path into
``u_rx0.count[2]``, which setup repair drew 1.5 mm from its chain and its
clock leaf after the tree. It meets the limit in the flow (282 fF against
300 fF) and misses only by sign-off's 12% more capacitance, which the
routed repair's margin does not reach because that repair only starts on a
broken limit. The stricter copy of the antenna deck that the kit notes
describe found no violation in run 6's GDS, partition nets included.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's and the partitions' sign-off
netlists and reads each level's extracted parasitics, the partitions' at
their instances, at the slow and the fast corner. You can run it in both
modes with ``make flat-timing-top``. Note that the port budgets then count
from the mean arrival of all registers, the partitions' too, so the figures
are not the sign-off's. Two faults kept the script from running before:
it looked for ``slow.spef`` where the runs write files named by the full
corner, and it set the clocks propagated before they existed. It now also
refuses an unknown mode and a setup margin that is not a number of ns.

On the final netlists and parasitics of both levels (sign-off run 6 of the
top and the partition's passing run), every check passes:

======  ======  ==========================  ==========================
Mode    Corner  Setup (ns)                  Hold (ns)
======  ======  ==========================  ==========================
func    slow    +0.454 (``cfg_bin_shift``   +0.196 (frame FIFO buffer
                to ``u_merge.packet``)      to ``dout``)
func    fast    +1.748 (``s_axil_aclken``)  +0.043 (partition 1's
                                            sorter into its memory)
shift   slow    +5.406 (time stamp into     +0.196
                its synchronizer)
shift   fast    +7.566                      +0.043
======  ======  ==========================  ==========================

The run fails as it should on a bad input. With ``FLAT_SETUP_MARGIN=half``
it stops before reading anything (``FLAT_SETUP_MARGIN must be a number of
ns``), and with ``FLAT_SETUP_MARGIN=0.5`` the slow setup reads -0.046 ns
and the script exits with 1. The column inputs, which the top's views
time at +0.014 ns of hold, are not the worst hold path flat. 349 drivers
carry no parasitics, all of them unconnected memory outputs, tie cells
that abut their loads and four unread AXI address bits.

Make rules
----------

``make route-top``, ``finish-top`` and the picture and sign-off rules no
longer run synthesis or the partition's flow. The top's netlist and the
partition's views and GDS are named by absolute path, which no rule makes,
so that make takes them as they stand. A newer netlist or view still
reruns the stages that read it, from the floorplan for a netlist and from
the tree for the views. The floorplan follows a copy of the partition's
abstract that is renewed only when its contents change. Before, a change
in the partition's constraints reran synthesis of both levels and the
partition's whole flow ahead of the top.

Where it stands
---------------

==========================================  ================================================
Figure                                      Value
==========================================  ================================================
Die                                         6,400.00 x 1,266.06 um (partition 842.94 um)
Top band                                    383.12 um: 16 read rows, memories, 24 merge rows
Netlist                                     synthesized from the frozen RTL, 14,558 cells
Global route after the tree                 0 overflow
Global routes after the repairs             1 track over the reserve after the timing
                                            repairs, 8 tracks in 6 gcells after the
                                            routed repair, real tracks free in all
Detailed route                              0 violations, 0 antenna violations
Setup, slow (sign-off, final layout)        +0.454 ns, TNS 0
Hold, fast (sign-off, final layout)         +0.022 ns
Flat timing, both modes and corners         pass (setup +0.454 ns, hold +0.043 ns)
Cells, area                                 26,220 cells, 525,185 um2, band 34.5%
==========================================  ================================================

Closure is held back most by the band's routing margin beside the memories'
upper corners: every column there is within a track of its reserve, so a
new netlist or tree can bring an overflow back, and more merge or read rows
would cost die height. Beyond the layout, the column and
time-stamp ports have no buffer, which needs a row on the north edge.

Not run or not passed
---------------------

- The port buffers (3,169 ports) and the one capacitance pin stand in
  ``signoff/pending``, with the gate-level simulation, which fails alike
  on the synthesized netlist.
- The whole sign-off ran on the layout of run 6, not on the final one,
  which was checked for slack and electrical rules alone.
- The partition's views in ``build/eoc_partition/views/`` are still those
  of its earlier routed layout, while its GDS and sign-off are of the
  rebuilt one. The top has not been run again on renewed views.
- Only one draw of the placer was routed on the final netlist.
- The extra DRC rules had not finished on run 6 when this was written, so
  its verdict line is missing here.
