Clock tree, routing and sign-off of the partition
=================================================

The placed partition was taken through the clock tree, routing and the final
files, and then through the whole sign-off run. You can repeat it with
``make route-eoc_partition``, which runs ``7_cts``, ``8_route`` and
``9_finish`` after the placement stages and writes
``build/eoc_partition/final/eoc_partition.{odb,def,v,gds}``.
``make views-eoc_partition`` writes the abstract and the three timing views of
the routed layout into ``build/eoc_partition/views/``, in place of the
placement-time ones, and ``make signoff-eoc_partition`` runs the sign-off.
``tools/`` names the layout tool. Every stage runs with four threads, and two
runs on one netlist gave the same tree and slacks.

.. image:: ../doc/images/eoc_partition_routed.png
   :width: 100%

Flow
----

==============  ==============================================================
Stage           What it does
==============  ==============================================================
``7_cts``       buffers every port, builds the tree from ``core_clk``, reads
                the constraints again on the tree, repairs setup, then hold
                with ``scan_en`` free, and legalizes
``8_route``     routes globally, repairs timing on the global routes, repairs
                antennas, fills the rows and routes in detail on Metal2 to
                Metal5
``9_finish``    writes the final database, DEF and netlist and streams the GDS
                with KLayout from the kit's cell layouts and the SRAM's layout
``10_views``    writes the Liberty view of one corner from ``views.sdc`` on
                extracted wires, and the abstract with the slow corner
==============  ==============================================================

Timing repair sees the slow and the fast corner together. The port budgets
count from the tree's mean arrival once ``clock_tree_built`` is set, so the
constraints are read again after the tree and whenever a stage loads its
database. Metal1 carries the rails and the cells' pins, and the router enters
pins on it, but routes no signal wire there.

Clock tree
----------

``core_clk`` drives the root gate ``u_root_gate``, the 30 gates of the
free-clock registers of the sorter and two registers, and the root gate
drives 681 inferred gates, the two banks' clock pins and 97 registers. The
tree is built once from the clock pin, so the branches behind the root gate
are balanced against the free-clock registers. A leaf cluster holds at most 8
sinks, which is the fanout limit of the IHP Liberty, and spans at most 60 um.

Without a skew bound the tree builder spends skew on data paths. A bound of
0.15 ns left 203 ps of spread at 1,124 buffers. At 0.1 ns the builder met the
bound with inverter pairs and doubled the cell count, so the tree is now
built of buffers alone:

====================================  =======  =============  =========
Tree                                  Cells    Latency (ns)   Skew (ps)
====================================  =======  =============  =========
``-max_skew 0.15``                    1,124    1.30 to 1.50   203
``-max_skew 0.1``                     2,230    1.34 to 1.43   90
``-max_skew 0.1 -no_inverters``       1,117    1.32 to 1.44   113
====================================  =======  =============  =========

The enable of the root gate is launched at the tree's latency, 1.53 ns after
the root gate's own clock pin, and its clock gating check keeps 6.37 ns at
the slow corner, because the gate holds its enable while the clock is high.

Hold repair aims at 0.1 ns at both corners because the SRAM inputs read
tighter at sign-off than in the layout tool. In the third run below, it
inserted 133 buffers after the tree and turned 495 of the new input buffers, most of them behind the
``col_data`` pins, into delay cells. Their budget starts at 0 ns from the mean
arrival, and the capturing registers stand beside the pins.

Routing
-------

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 back from the detailed router. It ends with no overflow, and the
tightest gcell, in the sorter above the corner of bank 1, asks for 95% of what
detailed routing can fill. Setup needed no repair at global route, and hold
repair there added 27 buffers. Antenna repair added 3 diodes on the global
routes, and the detailed router bridged 51 more nets and ended with no
violation. The rows are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8``
ahead of detailed routing. Decap cells are left out because they break Metal1
spacing (M1.b).

The DEF and the database are written before extraction, which drops the
router's patches. The GDS is streamed with the LEFs named by absolute path,
since a path relative to the DEF's folder loses the vias with only a
warning. KLayout's LEF and DEF reader puts pin shapes on the drawing and the
pin datatypes (for example 50/0 and 50/2 on Metal4) and their names on
datatype 25.

Runs
----

The first run took the netlist of the first placement (14,069 cells) to GDS.
Timing, DRC and LVS passed, and one electrical item failed::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 48 ports meet logic with no buffer or pad between:
            cfg_bin_shift, cfg_col_enable[0], cfg_col_enable[10], ... and 43 more

The configuration inputs, four of the ``col_valid`` bits, ``scan_in`` and the
register outputs on the south edge (``sort_valid``, ``evt_*``, ``scan_out``)
met logic or a register directly. ``7_cts`` now puts a buffer on every port
that switches before it builds the tree (580 inputs and 309 outputs), and
repair leaves these buffers in place.

The second run took the netlist of the sorter's delay-line fix (14,157 cells)
through the same flow. It passed every layout, timing and deck check, but the
final files were rebuilt by another make call of the same stages while the
sign-off ran, so its figures are kept for comparison only. The third run took
the netlist of the exact enables of the free-clock registers (14,524 cells)
through the flow on a quiet build folder, and the sign-off read the same GDS
from start to end.

=========================  ==================  ==================  ==================
Figure                     First run           Second run          Third run
=========================  ==================  ==================  ==================
Stage reached              whole sign-off      whole sign-off      whole sign-off
Placed WNS (slow)          +0.52 ns            +1.04 ns            +1.03 ns
Tree latency, skew         1.32 to 1.44 ns,    1.34 to 1.44 ns,    1.49 to 1.62 ns,
                           113 ps              104 ps              126 ps
Tree WNS, hold             +0.94, +0.10 ns     +1.08, +0.10 ns     +1.09, +0.10 ns
Global route overflow      0 (tightest 94%)    0 (tightest 89%)    0 (tightest 95%)
Router violations          0                   0                   0
Extracted WNS, hold        +1.01, +0.05 ns     +1.16, +0.07 ns     +1.08, +0.05 ns
TNS                        0                   0                   0
Cell area, utilization     705,654 um2, 54%    708,856 um2, 55%    713,115 um2, 54%
Sign-off setup slack       +1.006 ns           +1.140 ns           +1.064 ns
Sign-off hold slack        +0.037 ns           +0.031 ns           +0.039 ns
Port buffers               48 ports fail       pass                pass
DRC markers                0                   0                   0
=========================  ==================  ==================  ==================

Sign-off of the third run
-------------------------

The die is 1,580.00 x 842.94 um, with a core of 1,570.08 x 835.38 um. It
holds 19,140 cells (411,814 um2 without fill) and the two banks, which is
54.4% of the core. The sign-off times the layout in both modes at every
corner:

===================  ==========================================  ===========
Check                Worst path                                  Slack (ns)
===================  ==========================================  ===========
setup, slow          ``u_bank1.u_macro/B_DOUT[29]`` to           +1.064
                     ``u_sorter.bank1_data[29]``
setup, fast          ``col_valid[3]`` to ``gate_enable``         +3.057
hold, fast           ``u_sorter.write_data[26]`` to              +0.039
                     ``u_bank1.u_macro/A_DIN[26]``
recovery, slow       ``rst_n`` to ``g_eoc[0]`` entry             +1.479
removal, fast        ``rst_n`` to ``g_eoc[8]`` input register    +0.235
output hold, fast    ``ts_gray[11]`` to ``ts_drop[123]``         +0.102
===================  ==========================================  ===========

The clock reaches the registers 1.53 ns after the pin at the slow corner,
with 195 ps of skew, 57 ps of slew at the typical corner and every port
register within 99 ps of the mean. Static drop is 0.11% (1.4 mV) at
19.07 mW, against the partition's 1%. Every check but one passed:

::

    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for eoc_partition: run once with --record, and commit it
    SIGNOFF FAIL eoc_partition (not signed off): 29 passed; failed: record

The one failure is the record of figures, which needs a run with
``--record`` on this layout and the row that it writes to
``runs/signoff.csv``.

Column hold margin
------------------

The column inputs then got 0.25 ns of hold margin in the constraints
(``-min -0.25`` on ``col_data`` and ``col_valid``), and the layout was rebuilt
from the same netlist. Hold repair after the tree now inserts 1,152 buffers
(2.4% of the area), and the enable of the root gate, which starts at the
``col_valid`` pins, passes a delay cell of 0.61 ns:

::

    col_valid[4] (in)                        6.00
    hold16347/X (sg13g2_dlygate4sd3_1)       6.62
    ...
    gate_enable$_DFFE_PN0P_/D                8.92   slack +0.57 (before routing)

After routing the layout reads +1.09 ns of setup and +0.06 ns of hold at
725,340 um2 (55%), with no overflow (tightest gcell 94%) and no router
violation. The sign-off's timing items pass on it:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=8.6955 setup_slack_ns=1.0241 hold_slack_ns=0.043176

The whole sign-off run was not repeated on this layout.

Not checked
-----------

The timing views are written from the rules' nominal extraction at each
corner, while the sign-off reads the slow corner with 12% more and the fast
one with 12% less capacitance, so the top's figures from them are estimates.
The stricter antenna deck, which counts nets that cross into the partition
from the top, was not run on the partition's GDS. The DRC run leaves out the
density rules, because the sign-off configuration does not ask for them, and
the rows hold no metal fill.
