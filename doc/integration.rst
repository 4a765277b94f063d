Tarazed-EOC integration notes
=============================

Tarazed-EOC is delivered as one hard block, `tarazed_eoc`, 6,400 um wide,
which you place directly under the pixel matrix so that the lines of double
column n land on its north pins in [100n, 100n + 100) um. It holds four
copies of the hardened partition `eoc_partition` and ten SRAMs. The frame,
AXI4-Lite, clock, reset and test pins are on its south edge. What the ports
and registers do is given in the Tarazed-EOC interface, and the sizes,
floorplan and clocking in the Tarazed-EOC specification.

Hand-off views
--------------

Once both levels are routed (`make`), `make handoff` writes the views of
both levels from their final layouts into `build/handoff/`, each file named
by its level. It takes the layouts as they stand and never reruns a layout
stage. If a final layout or one of the partition's views is missing, it
stops with that file's name, and if a written view is missing or lacks what
its kind must hold (a LEF without supply pins, for example), it stops with
no manifest. You can name the layout run with `HANDOFF_RUN` (for example
`make handoff HANDOFF_RUN=T63`), and it is recorded in the manifest.

=========================  ======================================================  ===========================
File                       Contents                                                Corners or modes
=========================  ======================================================  ===========================
`<level>.gds`              merged layout, partitions and SRAMs included
`<level>.def`              routed layout
`<level>.odb`              routed layout as the flow's database
`<level>.v`                gate-level netlist, scan chains stitched
`<level>.lef`              abstract with size, pins, supply pins and blockages
`<level>_<corner>.lib`     timing model of the ports                               `slow`, `typ`, `fast`
`<level>_<corner>.spef`    extracted parasitics                                    `slow`, `typ`, `fast`
`<level>_<mode>.sdc`       clocks, port budgets and exceptions                     `func`, `shift`
`<level>_spares.tsv`       spare cells: instance, cell, place, orientation and
                           whether each is free or used, and their tie cells
`tech_setup.tcl`           removes the withdrawn SRAM from the installed PDK
`manifest.tsv`             name, size and SHA-256 of every file, the commit
                           (and whether the tree was clean), the run, and the
                           verdict of each level's last whole sign-off run
=========================  ======================================================  ===========================

The same views are built for `eoc_partition`, for reference. You need only
the top level's views to integrate the block.

The database has a newer schema than OpenROAD 26Q2 reads, so give other
tools the DEF with the LEF views. OpenROAD 26Q2 reads the DEF, SPEF, SDC,
LEF and Liberty files. `make handoff-timing` runs it on the hand-off files
in the functional mode, each level and corner in a session of its own,
with the derates of the corner table added and the top on the partition's
Liberty models; it fails if the SPEF leaves out any net that has a load.
The worst slacks that it read on release 1.4's hand-off files are compared
below with sign-off's runs on the same layouts.

=========  ============  ===============  ===========  ===
Level      Check         Hand-off files   Sign-off     Run
=========  ============  ===============  ===========  ===
partition  setup, slow   +1.108 ns        +1.108 ns    R36
partition  hold, fast    +0.053 ns        +0.071 ns    R36
top        setup, slow   +0.587 ns        +0.587 ns    T63
top        hold, fast    +0.096 ns        +0.096 ns    T63
=========  ============  ===============  ===========  ===

Since release 1.2 the hand-off SPEF and the partition's models come from
sign-off's own extraction of the routed DEF, so the wires agree. The top's
hold is the functional mode's, which is what the hand-off timing runs. The
partition's hold differs by 0.018 ns at the same endpoint, on the path from
the input `col_valid[1]` to the gate `clockgate$_403`: the hand-off SDC
counts an input's budget from the clock pin of a register that it names,
while sign-off picks its own register near the clock's mean, so the two
start the path from clocks that arrive apart. The difference was not
traced further on these layouts; on release 1.2's it was 0.006 ns, on
another input. Release 1.1's hand-off SPEF held about 3% more
wire capacitance than sign-off's extraction and read up to 0.09 ns less
setup slack.

The top's SPEF holds the top's own nets, with each partition as a macro.
For flat timing, read the partition's SPEF once for each instance
(`u_part0` to `u_part3`). The SDC files are written from the routed layout,
so that every port budget names the register clock pin from which it counts
(see "Port budgets"). They also hold the input drivers and output loads.

=========  ===============  =================  ======================  =====================
Corner     Cells            SRAMs              Capacitance             Derate, early and late
=========  ===============  =================  ======================  =====================
`slow`     1.08 V, 125 C    1.08 V, 125 C      1.12 x extracted        0.95 and 1.05
`typ`      1.20 V, 25 C     1.20 V, 25 C       1.00 x extracted        0.95 and 1.05
`fast`     1.32 V, -40 C    1.32 V, -55 C      0.88 x extracted        0.95 and 1.05
=========  ===============  =================  ======================  =====================

The slow and fast SPEF files carry their scale in the capacitance unit
(`*C_UNIT 1.12 PF` and `*C_UNIT 0.88 PF`), so their values are those of the
extraction. Each of the top's Liberty models is written in a session of its
own, on its corner's SPEF, from the functional constraints without the input
drivers.
Their setup and hold checks at the inputs include the derates, but their
clock-to-output delays do not, and no model holds clock uncertainty, so add
the chip's own. The models leave out the exceptions that end at a pin
inside the block or at an output (the false paths to `scan_out`, for
example), so they can be tighter than the block itself. The partition's
models, from which the top is built, are written in the same way, each on
its own corner's capacitance.

The partition's models were compared with flat timing of the top at each
partition pin. `make pin-timing-top` times the top at the slow and fast
corners in the functional mode twice, with each partition as its Liberty
model and flat (its own netlist and SPEF at each instance), and compares the
slack of the worst setup and hold path through each of the 3,556 timed pins
of the four instances. Both analyses read the netlist, SPEF and constraints
of the sign-off runs R36 and T63, the constraints as T63 resolved them on
the models, so that the port budgets count from the same register. The
differences, model minus flat, span the ranges below. A positive figure
means that the model reads the pin better than flat timing does.

======  =====  ==================================  ==================================
Corner  Check  Lowest difference                   Highest difference
======  =====  ==================================  ==================================
slow    setup  -0.067 ns, `u_part1/ts_drop[123]`   +0.003 ns, `u_part2/evt_early`
slow    hold   -0.001 ns, `u_part1/sort_done[5]`   +0.064 ns, `u_part1/ts_drop[123]`
fast    setup  -0.045 ns, `u_part1/ts_drop[67]`    +0.005 ns, `u_part0/ts_drop[93]`
fast    hold   -0.005 ns, `u_part0/ts_drop[93]`    +0.038 ns, `u_part2/ts_drop[218]`
======  =====  ==================================  ==================================

The 2,176 column pins lie within 0.001 ns of flat timing. The largest
differences are on the paths from the `ts_gray` inputs to the time-stamp
drops, which the models read worse than flat timing for setup and better for
hold. Most of it is already present at the inputs (-0.066 ns for setup at
`u_part1/ts_gray[11]`, slow). A model gives each input one pin capacitance,
while flat timing sees the resistance of the wires behind the pin, which
shields the top buffers that drive `ts_gray` from part of their load.

The models and the hand-off SPEF are sign-off's extraction of the routed
DEF, with the kit's via resistance (20 ohm for Via1 to Via4). The largest
difference of each earlier set of models is given below for comparison.

==================  ===========  ======================  ======  =====  ==========
Partition models    Layouts      Pin                     Corner  Check  Difference
==================  ===========  ======================  ======  =====  ==========
release 1.0         R7 and T13   `u_part3/ts_drop[216]`  slow    setup  +0.186 ns
release 1.0.1       R9 and T20   `u_part1/col_token[9]`  fast    setup  +0.061 ns
kit via resistance  R9 and T20   `u_part3/ts_drop[212]`  slow    setup  -0.109 ns
release 1.1         R16 and T25  `u_part3/ts_drop[159]`  slow    setup  -0.100 ns
==================  ===========  ======================  ======  =====  ==========

Release 1.0's models took the extracted capacitance at every corner, and
release 1.0.1's took each corner's own with the platform's 2 ohm vias. The
last row is release 1.0.1's layouts on models with the kit's values.

Port budgets
------------

Each budget is the time that the chip's own path outside the block may take,
measured from the mean arrival of the clock at the block's registers. The
SDC files name the register whose clock pin is nearest that mean, and the
Liberty models give the insertion delay from the clock pin. The earliest
arrival is 0 ns after that edge. The block's timing assumes that every input
is driven like `sg13g2_buf_4` and that every output drives 10 fF.

=================  ======================================  ===============  ========
Interface          Ports                                   Clock            Budget
=================  ======================================  ===============  ========
column, north      `col_data[2047:0]`, `col_valid[63:0]`   `core_clk`       4.35 ns
                   in, `col_token[63:0]` out
time-stamp drops,  `ts_drop[895:0]` out                    `ts_clk`         11 ns
north
frames, south      `frame_data[63:0]`, `frame_valid` out,  `core_clk`       3.5 ns
                   `frame_ready` in
AXI4-Lite, south   `s_axil_*`                              `axi_clk`        6.1 ns
AXI clock phase    `s_axil_aclken` in                      `core_clk`       6.1 ns
scan, south        `scan_in[51:0]` in, `scan_out[51:0]`    clock of the     20 ns
                   out, in the `shift` mode                chain
=================  ======================================  ===============  ========

The column budgets cover the 6.4 mm matrix lines in each direction. The
time-stamp drops carry a Gray code, which changes one bit per tick, so skew
between drop bits up to a fraction of the 25 ns tick does no harm. The reset
pins are asynchronous. Inside the block each path from a reset pin to its
synchronizer is held to 4.35 ns, and none has a hold check.

The column inputs keep 0.25 ns of hold margin inside each partition,
because the top clocks the partitions later than its own registers while
the column budget allows an arrival at 0 ns. In flat timing of R36 and T63
at the fast corner, every path from a column input into a partition holds
by at least 0.292 ns (`col_valid[49]` into `u_part3`). The chip needs no margin of
its own for it.

Clocks
------

===========  ======================  =========  ==============================
Clock        Source                  Frequency  Setup uncertainty in the block
===========  ======================  =========  ==============================
`core_clk`   serializer block        115 MHz    0.26 ns
`ts_clk`     pad                     40 MHz     0.75 ns
`axi_clk`    generated in the block  57.5 MHz   0.52 ns
===========  ======================  =========  ==============================

The block reserves these uncertainties, and 50 ps for hold, for the jitter
and skew of the clocks at its pins. `core_clk` and `ts_clk` are
asynchronous, and the block times no path between them, so any phase
relation between them is allowed.

The chip's AXI4-Lite master runs on `core_clk` divided by two. Drive
`s_axil_aclken` from the same divider, high in each `core_clk` cycle that
ends on a rising edge of the master's clock. The block gates `core_clk` with
it to make `axi_clk`, so the master's clock and `axi_clk` rise at the same
`core_clk` edges.

Resets
------

`core_rst_n`, `ts_rst_n` and `s_axil_aresetn` are active low, and each
enters a reset synchronizer inside the block. Keep the clocks running while
a reset is asserted or released. The three resets are independent, and each
acts alone as follows:

================  ======================  ===================  ==============================================
Reset             Takes effect            Is released          Alone, it
================  ======================  ===================  ==============================================
`core_rst_n`      3rd `core_clk` edge     3rd `core_clk` edge  clears the partitions, the receivers, merge,
                  after the pin falls     after the pin rises  packer and frame FIFO, the rate counters and
                                                               the configuration, and drops every hit held.
                                                               `col_token`, `frame_valid` and the AXI4-Lite
                                                               ready outputs stay low until the release.
`s_axil_aresetn`  2nd `core_clk` edge     2nd `core_clk` edge  clears the AXI4-Lite interface and ends a
                                                               transfer in progress without a response. The
                                                               configuration, the counters and the data path
                                                               are kept.
`ts_rst_n`        at once                 2nd `ts_clk` edge    restarts the time-stamp count at 0. `time_now`
                                          after the pin rises  is held and then continues from the next wrap,
                                                               hits stamped before the reset are dropped as
                                                               late, and hits already stored are sent.
================  ======================  ===================  ==============================================

Until `core_rst_n` or `s_axil_aresetn` takes effect, the logic behind it
runs on, and its ports accept transfers. The Tarazed-EOC interface, section
"Resets", gives every case to the cycle.

At power-up:

1. Start `core_clk` and `ts_clk` with all three resets asserted, and drive
   `s_axil_aclken`.
2. Release `ts_rst_n`, `core_rst_n` and `s_axil_aresetn`, in any order.
3. Read `STATUS` until bit 0 shows that the time base is valid.
4. Write `CTRL`, `COL_ENABLE_LO` and `COL_ENABLE_HI` as needed.

The configuration registers are reset by `core_rst_n` only, so write them
after the core reset has ended. Their reset values already enable every
column, with a window of 4 bins of 2 ticks.

Rates and latency
-----------------

The testbenches measure these figures on the RTL at the 8.696 ns period.
The workload offers 1.05 hits a cycle on the 64 columns with `frame_ready`
high, which is more than the one packet a cycle that the frame output
carries. The workload shows a new word in every cycle and a second one with
probability 0.05, each on a random column. The rate is measured over about
5,500 cycles after 1,500 cycles of warm-up.

================================  ================  ===============================
Figure                            Value             Run
================================  ================  ===============================
sorter read latency               3 cycles          partition bench `latency`, R36
sorter capacity, each partition   1,024 hits        partition bench `capacity`, R36
delivered rate, workload          114.93 Mhit/s     top bench `workload`, T63
delivered rate, overload          114.93 Mhit/s     top bench `overload`, T63
================================  ================  ===============================

The overload run offers 1.2 hits a cycle on all 64 columns from three seeds,
and the table gives the lowest of the three.

Scan
----

The block has 52 chains, with ports `scan_in[51:0]` and `scan_out[51:0]`.
Chain 12 + 10p + c of the block is chain c of partition p. The lengths below
are those of the layouts of R36 and T63, as the scan shift test of the
routed netlists counted them, and the netlist gives the order of the flops
in each chain.

=================  ===============  ==========  ======================
Chains             Logic            Clock       Flops in each chain
=================  ===============  ==========  ======================
0                  top              `ts_clk`    28
1                  top              `axi_clk`   87
2 to 11            top              `core_clk`  486, or 487 in chains 6
                                                and 11
12 + 10p to        partition p      `core_clk`  369
20 + 10p
21 + 10p           partition p      `core_clk`  360
=================  ===============  ==========  ======================

=============  ==================================================
Port           Use
=============  ==================================================
`scan_mode`    static, high for the whole test
`scan_en`      high while shifting
`scan_in`      chain inputs, 20 ns from the tester
`scan_out`     chain outputs, 20 ns to the tester
=============  ==================================================

To shift:

1. Hold `scan_mode` and `scan_en` high and every reset pin released.
2. Clock four rising edges of `core_clk` and `ts_clk` before the first bit,
   as the scan test of the routed netlists does. The reset synchronizers are
   not in the chains, and every flop is held in reset until the core
   synchronizer's third edge.
3. Shift at 20 MHz, with `core_clk` and `ts_clk` on the same clock. Change
   `scan_in` just after each rising edge, and sample `scan_out` just before
   the next rising edge. The longest chain loads in 24.4 us.

`scan_mode` holds every clock gate open, so `axi_clk` follows `core_clk`
whatever `s_axil_aclken` does. Pulse `core_clk` and `ts_clk` in separate
capture cycles, because no path between the two domains is timed.

Power
-----

The block has one supply pair, `VDD` and `VSS`. Its supply pins are 22
stripes of each net on TopMetal2, the kit's top metal, which run east to
west across the whole block and reach both of its edges. Join the chip's
grid to them at those edges. The SRAMs' array supply is joined to `VDD`
inside the block.

=========  =========================================================  ===========
Level      Grid                                                       Pins
=========  =========================================================  ===========
partition  Metal1 rails, TopMetal1 stripes (2.2 um wide, 75.6 um      TopMetal1
           pitch), Metal5 straps over the SRAMs (2.0 um, 20 um)
top        Metal1 rails, TopMetal1 stripes (2.2 um, 80 um pitch),     TopMetal2
           TopMetal2 stripes (5 um, 60 um pitch for each net),
           Metal5 straps over the SRAMs (2.2 um, 20 um)
=========  =========================================================  ===========

The block's power for the module's cooling comes from one flat run of the
whole block on its routed netlists (`make check-power`). It simulates the
top's and the four partitions' netlists together on the top bench's
`workload` and `idle` runs, takes 3,000 cycles from the middle of each
run's measuring window, and times the block in OpenSTA at the typical corner
(1.20 V, 25 C) with each level's extracted parasitics, the partition's on
all four instances. The SRAMs count by their Liberty models. The
simulation has no cell delays, so glitch power is left out. Idle means
clocks running at their functional rates, `s_axil_aclken` toggling and no
hits. The figures of release 1.4's layouts (runs R36 and T63, measured as
run W17 in release 1.4's `make signoff`):

=================================  ============  =========================================
Figure                             Power         What it counts
=================================  ============  =========================================
block at idle, typical corner      5.598 mW      every cell with its wires, the ten SRAMs
                                                 and leakage, idle activity
block at the workload              61.674 mW     the same, workload activity (one hit a
                                                 cycle delivered)
block leakage at idle, slow        0.146 mW      every cell and SRAM at 1.08 V and 125 C,
corner                                           idle state
idle standard cells against the    11.3%         cells only, both activities, typical
workload's                                       corner (the specification's 15%)
=================================  ============  =========================================

The leakage is a small part of a hot idle block: at the slow corner, timed
without wires, the idle block's power is 3.396 mW, 0.146 mW of it leakage. Size
the module's cooling on the idle figure at the typical corner with the
leakage at the slow corner added, and on the workload figure while a beam
runs. Release 1.3's layouts drew 5.299 mW at idle and 60.562 mW at the
workload (run W15), release 1.2's 6.070 and 62.091 mW (run W1).

Sign-off computes the power of each level in the functional mode at the
typical corner, with extracted parasitics and the loads and drivers of the
SDC. Its activity comes from one bench run on the level's final netlist,
averaged over the whole run, set-up and drain included. At the top, each
of the four partitions counts with the total of the partition's own
sign-off run, whose `rate` bench keeps the partition sorting one hit per
cycle; the top's `workload` run delivers about one hit per cycle from all
four partitions together, so the sign-off total counts each partition at
about four times its share of the workload. Use the flat figures above for
the block's power, and sign-off's for each level's own limits. Release
1.4's sign-off figures:

==============================  =========  =================================  ===
Part                            Power      What it counts                     Run
==============================  =========  =================================  ===
partition, standard cells       14.87 mW   the partition's cells, spares      R36
                                           and clock tree, bench `rate`
partition, its two SRAMs        4.41 mW    the two banks' Liberty power,      R36
                                           bench `rate`
partition, total                19.28 mW   both of the above                  R36
top, its own standard cells     17.70 mW   the top's cells, spares and clock  T63
                                           tree, bench `workload`
top, its two SRAMs              8.93 mW    the frame FIFO's Liberty power,    T63
                                           bench `workload`
four partitions                 77.13 mW   four times the partition's total   T63
                                           of R36
block total                     103.77 mW  all of the above                   T63
==============================  =========  =================================  ===

Release 1.3's sign-off gave 19.28 mW for the partition (R30) and
102.72 mW for the block (T48), release 1.2's 19.62 mW (R24) and 104.51 mW
(T34).

Static IR drop is at most 2% per rail inside the block, shared as 1% in a
partition, measured from the partition's supply pins, and 1% at the top,
measured from the block's. Sign-off computes it at the power of its power
check, with ideal supplies on the level's own pins. At the top, each
partition draws its 19.28 mW at its own pins, so the top's figure covers
the top grid up to those pins, and the partition's adds to it for the cells
inside. The drop of the chip's own grid up to the block's pins adds to
both.

=========  ===  ======================  ==================  =====
Level      Net  Pins fed                Worst drop          Run
=========  ===  ======================  ==================  =====
partition  VDD  21 stripes, TopMetal1   0.080% (0.96 mV)    R36
partition  VSS  21 stripes, TopMetal1   0.089% (1.07 mV)    R36
top        VDD  22 stripes, TopMetal2   0.147% (1.76 mV)    T63
top        VSS  22 stripes, TopMetal2   0.141% (1.70 mV)    T63
=========  ===  ======================  ==================  =====

Withdrawn SRAM
--------------

The current memory release withdraws `RM_IHPSG13_2P_1024x32_c2_bm_bist`.
The block does not use it, and the chip must not either. Run
`scripts/tech_setup.tcl` (`tech_setup.tcl` in the hand-off) with `tclsh`
before any other step. It removes every view of that macro (GDS, LEF,
Liberty, Verilog, CDL and datasheet) from the installed PDK, so that no step
can pick it up. The block is signed off only with no instance of it.

Known limits
------------

- The block sorts at most one hit per cycle in each partition and delivers
  at most one packet per cycle (115 Mhit/s) in all.
- TOT is 10 bits, and a longer TOT reads 1023. Where the discharge-end
  field allows two ends, the earlier one is taken, as the interface states
  under "Time over threshold". This shortens about T/2048 of the hits whose
  true TOT is T.
- Bins are 1 to 128 ticks wide (k = 0 to 7) and the window is 1 to 31
  bins. A hit whose bin has closed before it reaches the sorter is dropped
  as late, and a hit leaves the matrix only after its discharge end, so set
  W x 2^k above the longest TOT to be kept: k = 6 and W = 31 cover every
  TOT. Bins wider than 4 ticks sustain less than one hit a cycle in a
  partition (the interface gives the rate for each k).
- With `frame_ready` held low, the 512-frame FIFO and then the sorters'
  rings fill, and new hits are dropped as early or full and counted. No
  accepted hit is lost.
- A partition takes a new window or bin width only while it holds no hit,
  so under unbroken traffic a `CTRL` write can wait.
- After a `ts_rst_n`, `time_now` continues from the next wrap, and the
  arrival times of later hits are not continuous with earlier ones.
- At the fast corner, the SRAM timing model is characterized at -55 C and
  the cell library at -40 C. Hold repair keeps 0.06 ns more hold at the
  SRAMs' inputs for the difference; the least is +0.157 ns in a partition
  (`u_bank0.u_macro/A_ADDR[1]`, R30, whose layout R36 repeats) and
  +0.188 ns at the top (`u_frame_fifo.u_fifo_hi.u_macro/A_MEN`, flat
  timing of R36 and T63).
- `s_axil_awready` and `s_axil_wready` are one net inside the block, which
  the LEF abstract cannot state. An antenna check on the abstract alone can
  therefore miss a fault on that net.
- The SRAMs' share of power and IR drop comes from their library models,
  so those figures are estimates. Only static IR drop is checked.
