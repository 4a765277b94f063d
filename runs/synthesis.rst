First synthesis
===============

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints. Registers keep their RTL names, and clock gates are
inferred from register enables. The top takes ``eoc_partition`` as a black box,
so its figures cover the top's own logic and its two FIFO SRAMs. You can repeat
the run with ``make synth``. The netlists, counts and worst paths are then in
``build/<level>/synth/``, and ``tools/`` holds the tool's own lines.

Results
-------

The partition was built at ``EOC_DEPTH`` 2. Cell counts include the SRAMs and,
at the top, the four partition instances. Slack is given twice: by the
synthesis estimate of the layout (wires, clock tree and port buffers), and by
a timing with ideal clocks and wires from fanout alone.

====================================  =================  ===================
Figure                                ``eoc_partition``  ``tarazed_eoc``
====================================  =================  ===================
Cells                                 12,641             14,896
Buffers                               797                719
Cells without buffers and ties        11,842             14,175
Flops on ``core_clk``                 3,380              4,838
Flops on ``ts_clk``                                      30
Flops on ``axi_clk``                                     87
Clock gates, RTL and inferred         1 + 569            2 + 645
Flops behind a clock gate             3,218 (95.2%)      3,728 (75.2%)
Area of all cells (um2)               565,282            650,968
Area of standard cells (um2)          263,981            349,668
Worst setup slack, estimate (ns)      +0.20              -0.25 (``axi_clk``)
Worst setup slack, ideal clocks (ns)  -0.21              -0.84
====================================  =================  ===================

Over the whole chip (four partitions and the top), 89.9% of the flops are
behind a clock gate at ``EOC_DEPTH`` 2 and 91.1% at ``EOC_DEPTH`` 3, against
the specification's 90%.

EOC buffer depth
----------------

The partition was synthesized at each allowed depth, with the parameter set on
the command line for the count only:

=============  ========  ======================  ======  ===========  ==============
``EOC_DEPTH``  Cells     Without buffers, ties   Flops   Area (um2)   Slack, estimate
=============  ========  ======================  ======  ===========  ==============
1              10,120    9,486                   2,740   516,296      +0.009
2              12,641    11,842                  3,380   565,282      +0.20
3              14,069    13,404                  4,020   605,256      +0.12
=============  ========  ======================  ======  ===========  ==============

Depth 3 comes nearest the planned 16,000 cells. Note that it does not fit the
first floorplan estimate. At 52% utilization, its cells plus the larger scan
flops (14.5 um2 more each) need 1.28 mm2, which is a partition 808 um tall at
1,580 um wide, before clock tree and repair buffers. Depth 2 needs 748 um.

Misses and their causes
-----------------------

The top misses ``axi_clk`` by 0.25 ns at the estimate. The path runs from the
core reset synchronizer (1,225 loads) through one AND gate to
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``, which the RTL
gates with the core reset. A ``core_clk`` launch is captured at the next AXI
edge, one core period later, so 8.6955 - 6.1 - 0.52 = 2.08 ns remain for the
reset tree and the gate. These outputs must come straight from registers.

With ideal clocks, the top's worst paths are the 32-bit rate counters
(-0.84 ns), which synthesis builds as ripple chains because the estimate
accepts them. The partition's worst are the sorter's check of
``cfg_bin_shift`` into ``w1_early`` (-0.21 ns) and the arbiter's grant into
the EOC buffer shift (-0.09 ns). Watch these after placement.

The top gates 75% of its flops. The 608 rate counter bits, the receivers'
input stages and ``done_latest`` registers, and the time stamp logic keep no
gate. The counters have an enable (event or clear), but it is not taken, and
they are the largest share.

Synthesis ties the test enable of the gates that it infers low. The script
connects it to ``scan_mode`` in the written netlist, so that shift holds every
gate open.

Checks
------

The partition netlist is equivalent to its RTL with ``scan_en`` and
``scan_mode`` held at 0 and ``scan_out`` left out of both designs. Registers
were compared free, not paired one to one. The stricter paired comparison was
inconclusive on registers that carry no RTL name.

The early sign-off check (lock, sdc, constrained and exceptions, both modes)
passes on both netlists. The partition needs these port budgets in its
configuration, and the top needs budgets for shift mode:

=================  ======  ====================  ======================
Level              Mode    Ports                 Budget in and out (ns)
=================  ======  ====================  ======================
``eoc_partition``  all     all others            3.48
``eoc_partition``  all     ``col_*``             4.35
``eoc_partition``  all     ``ts_gray*`` in       7.25
``eoc_partition``  all     ``ts_drop*`` out      11.0
``eoc_partition``  shift   ``scan_*``            25.0
``tarazed_eoc``    shift   ``scan_*``            20.0
``tarazed_eoc``    shift   all others            3.5
=================  ======  ====================  ======================

At the top, paths into and out of the partitions, and whether the
functional-mode false paths on the scan ports match a path, are not judged
until the partition's timing views exist. Hold, placement and the top's
equivalence were not checked in this run.
