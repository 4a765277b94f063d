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

`make handoff` builds every view from a clean checkout into
`build/handoff/`, one folder for each level. Run the technology set-up
script first (see "Withdrawn SRAM" below).

=========  ====================================================  ==========================
View       Contents                                              Corners or modes
=========  ====================================================  ==========================
GDS        merged layout, partitions and SRAMs included
LEF        abstract with size, pins, supply pins and blockages
Liberty    timing model of the ports                             slow (1.08 V, 125 C),
                                                                 typical (1.2 V, 25 C),
                                                                 fast (1.32 V, -40 C)
netlist    gate-level Verilog, scan chains stitched
SPEF       extracted parasitics                                  slow and fast
SDC        clocks, port budgets and exceptions                   `func` and `shift`
=========  ====================================================  ==========================

The same views are built for `eoc_partition`, for reference. You need only
the top level's views to integrate the block.

Port budgets
------------

Each budget is the time that the chip's own path outside the block may take,
measured from the clock edge at the block's clock pin. The earliest arrival
is 0 ns after that edge. The block's timing assumes that every input is
driven like `sg13g2_buf_4` and that every output drives 10 fF.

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
=================  ======================================  ===============  ========

The column budgets cover the 6.4 mm matrix lines in each direction. The
time-stamp drops carry a Gray code, which changes one bit per tick, so skew
between drop bits up to a fraction of the 25 ns tick does no harm.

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
enters a reset synchronizer inside the block. `core_rst_n` takes effect
and is released at the third `core_clk` edge after its pin changes, and
`s_axil_aresetn` at the second. `ts_rst_n` takes effect at once and is
released two `ts_clk` edges after its pin rises. Keep the clocks running
while a reset is asserted or released. The three resets are independent,
and what each one alone does is given in Tarazed-EOC interface, section
"Resets".

At power-up:

1. Start `core_clk` and `ts_clk` with all three resets asserted, and drive
   `s_axil_aclken`.
2. Release `ts_rst_n`, `core_rst_n` and `s_axil_aresetn`.
3. Read `STATUS` until bit 0 shows that the time base is valid.
4. Write `CTRL`, `COL_ENABLE_LO` and `COL_ENABLE_HI` as needed.

The configuration registers are reset by `core_rst_n` only, so write them
after the core reset has ended. Their reset values already enable every
column, with a window of 4 bins of 2 ticks.

Scan
----

The block has 52 chains, with ports `scan_in[51:0]` and `scan_out[51:0]`.
Chains 0 to 11 belong to the top's own logic (chain 0 to `ts_clk`, chain 1
to `axi_clk`, the rest to `core_clk`), and chains 12 + 10p to 21 + 10p to
partition p. Each chain holds at most 500 flops of one clock, and the
netlist gives their order.

=============  ==================================================
Port           Use
=============  ==================================================
`scan_mode`    static, high for the whole test
`scan_en`      high while shifting
`scan_in`      chain inputs
`scan_out`     chain outputs
=============  ==================================================

Shift at 20 MHz on `core_clk` and `ts_clk`, with every reset pin released.
A full chain loads in 25 us. The reset synchronizers are not in the chains,
so clock at least three `core_clk` and two `ts_clk` edges before the first
load. `scan_mode` holds every clock gate open, so `axi_clk` follows
`core_clk`. Pulse `core_clk` and
`ts_clk` in separate capture cycles, because no path between the two
domains is timed.

Power
-----

The block has one supply pair, `VDD` and `VSS`, with its pins on
TopMetal2. The SRAMs' array supply is joined to `VDD` inside the block.

Static IR drop is at most 2% per rail inside the block, shared as 1% in a
partition and 1% at the top, measured from the block's supply pins. The
drop of the chip's own grid up to those pins adds to it. The block's power
at the sustained workload and at idle is measured by the project's runs,
and its idle standard-cell power is at most 15% of the workload's.

=====================================  ========
Figure                                 Value
=====================================  ========
power at sustained workload            pending
power at idle                          pending
static IR drop, partition              pending
static IR drop, top                    pending
=====================================  ========

Withdrawn SRAM
--------------

The current memory release withdraws `RM_IHPSG13_2P_1024x32_c2_bm_bist`.
The block does not use it, and the chip must not either. Run
`scripts/tech_setup.tcl` before any other step. It removes every view of that
macro (GDS, LEF, Liberty, Verilog, CDL and datasheet) from the installed PDK,
so that no step can pick it up. The block is signed off only with no
instance of it.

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
  the cell library at -40 C.
- The SRAMs' share of power and IR drop comes from their library models,
  so those figures are estimates. Only static IR drop is checked.
