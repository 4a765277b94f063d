First placement of the partition
================================

The partition was taken from the first synthesized netlist (``EOC_DEPTH`` 2,
12,641 cells) to a placed design on its planned floorplan, with scan flops,
stitched chains and the clock gates in, and timed at the slow corner (1.08 V,
125 C) with ideal clocks, 5% OCV and the functional constraints. You can repeat
the run with ``make pnr-eoc_partition``, which writes each stage's database and
DEF to ``build/eoc_partition/pnr/``. ``make views-eoc_partition`` writes the
abstract and the three timing views, ``make check-floorplan-eoc_partition``
holds the result to the floorplan and scan targets, and ``tools/`` names the
layout tool that runs the stages.

.. image:: ../doc/images/eoc_partition_placed.png
   :width: 100%

Floorplan
---------

The core height follows from the netlist. The cells add up to 313,115 um2
once every flop has its scan twin, 3% is allowed for repair buffers, and the
two banks take 301,300 um2. At 52% of a core 1,570.08 um wide, that is 203 rows
of 3.78 um.

=======================  ===============================================
Figure                   Value
=======================  ===============================================
Die                      1,580.00 x 774.90 um
Core                     1,570.08 x 767.34 um (203 rows)
Banks                    MX on the south edge of the core, x = 4.80 and 889.39 um
South gap                199.1 um, from 690.3 to 889.4 um
Keep-out around a bank   10 um, no rows
North pins               768, 48 a column, 1.44 um apart, centred on each column
South pins               142, in the gap, ``core_clk`` at its centre
Utilization, placed      52.5% (632,740 of 1,204,785 um2)
=======================  ===============================================

The placed area is 1.4% over the plan, so the 3% allowance holds for now.

Timing at placement
-------------------

====================  ============  ==========
Path group            Worst slack   TNS
====================  ============  ==========
``core_clk``          +0.91 ns      0
asynchronous (reset)  +3.06 ns      0
``ts_clk``            +4.74 ns      0
====================  ============  ==========

The goal of -0.43 ns or better on ``core_clk`` is met. The nearest paths, by
register, with the time split into logic, buffers and wire (ps):

====================  ===========================  =====  =====  ======  =====  =====  ========
End register          Start                        Slack  Logic  Buffer  Wire   Gates  Distance
====================  ===========================  =====  =====  ======  =====  =====  ========
``sort_done``         ``g_eoc[14]`` ``col_token``  909    3,665  0       3,079  17     1,010 um
``bank0_data``        bank 0 read                  975    0      143     102    0      230 um
``drain_bin``         ``g_eoc[14]`` ``col_token``  1,056  3,520  0       3,076  15     1,000 um
``bank1_data``        bank 1 read                  1,117  0      0       78     0      169 um
``g_eoc[15]`` entry   ``time_now_q[0]``            1,237  4,231  1,375   838    25     897 um
``gate_enable``       ``col_valid[15]``            1,295  913    1,011   420    3      1,493 um
====================  ===========================  =====  =====  ======  =====  =====  ========

The nearest path is the test that the partition holds no hit, which lets a
new configuration in (``config_load`` in the sorter). It gathers the busy
state of the 16 column units over 1 mm through ``nor4`` and ``nand4`` gates
that drive 60 to 70 fF unbuffered, with edges of 1.3 to 1.6 ns, and the
configuration that it takes then passes 12 more levels to the drain pointer
and ``sort_done`` in the same cycle. Setup repair after the clock tree can
buffer the gathering, and a register on the gathered busy bit would take it
off the cycle in the RTL.

The root gate's enable, the OR of the 16 ``col_valid`` bits, now ends at the
clock pin and runs 1,493 um from ``col_valid[15]``. If the tree makes its
register's clock earlier than the mean, the path loses that much of its
slack, because the column budget counts from the mean arrival.

Global routing finds the design routable. The tightest gcell, at (893, 360)
um in the sorter above bank 1, asks for 102% of what detailed routing fills
with ease.

What changed and why
--------------------

A free placement met timing but left the column units where the pull of the
arbiter put them. EOC 0, whose column is centred at x = 40 um, was placed
around x = 194 um, and EOC 15 around x = 1,365 um against 1,540 um. The root
gate and its enable register ended in the middle of the logic at (490, 501)
um. A lower placement density spread the cells but did not move the units
under their columns.

Fences that held only the column units' registers broke timing. The placer
keeps every cell out of a fence that is not a member of it, and only the
registers keep their unit's name in the flat netlist. The logic of each unit
was pushed out, so the 14-stage Gray decode of EOC 0 hopped in and out of its
fence at every stage:

::

    g_eoc[0].u_eoc.in_data[22]/Q -> 13 x sg13g2_xor2_1 (0.55 to 0.76 ns each, 30 to 40 fF)
      -> g_eoc[0].u_eoc.s1_arrival[0]/D                        slack -0.61 ns

Each unit is now collected by its registers and the logic that feeds them
alone (about 475 cells and 12,580 um2 a unit) and fenced under its own
column. A fence is as deep as the unit's area needs at 52%, which is 242 um
under a full column and 284 um under the two columns that the partition's
edges clip to 85 um. The fences hold only for the two global placements, because buffers that
repair adds would join no fence. The first placement gives the scan flops
their places for stitching, the second is timing driven without resizing,
and the fences are then removed before repair and legalization. The root gate
and its enable register keep a small fence at the clock pin. About 500 unused
memory inputs were first held by one tie cell for low and one for high,
which repair fed through 527 buffers. Each tied pin now has a tie cell
beside it.

The slack is that of ``core_clk``, and the unit positions are the mean x of
their registers, against column centres at 40 and 1,540 um.

====================================  ========  ========  =============  ==========
Run                                   WNS (ns)  TNS (ns)  EOC 0, EOC 15  Root gate
====================================  ========  ========  =============  ==========
Free placement                        +1.04     0         194, 1,365     (490, 501)
Fences on column registers only       -0.61     -0.76     46, 1,531      (785, 28)
Fences on units, released for repair  +1.14     0         48, 1,532      (780, 28)
Same, one tie cell a tied pin         +0.73     0         48, 1,532      (767, 25)
Same, fence depth from unit area      +0.91     0         51, 1,529      (775, 28)
====================================  ========  ========  =============  ==========

Scan
----

Every one of the 3,380 flops was swapped for its scan twin after the
floorplan and stitched by location after the first global placement, into 10
chains of 338 flops on ``core_clk``. Each chain holds one west-to-east band of
flops, climbs its west half and comes back down its east half, so that both
ends lie near the south pins. The RTL's ties on ``scan_out`` were removed.
``scan_en`` and ``scan_mode`` were released from case analysis for repair and
got buffer trees. The partition has no synchronizer, so no chain can end on
one.

Checks
------

The floorplan check passed all its items on ``5_place.def``. It was also run
once on a copy with bank 0 turned to R0 (``CHECK_BREAK=macro``), which failed
the orientation, edge and keep-out items, and once with ``col_data[40]``
moved 300 um east (``CHECK_BREAK=pin``), which failed the north pin item. Both
exited with 1.

The early sign-off run (``signoff/eoc_partition.toml`` on ``5_place.def``)
passed lock, sdc, constrained and exceptions, with 22,126 timed endpoints.
Taps are not judged on this kit.

Not checked
-----------

Hold was not looked at, since the clocks are still ideal. The abstract and the
timing views are taken from the unrouted placement with ideal clocks, so the
top can only use them as estimates. The abstract blocks Metal1 to TopMetal1
over the whole partition. The picture was drawn with KLayout from the DEF,
because the OpenROAD GUI could not save an image without a display
(GUI-0078).
