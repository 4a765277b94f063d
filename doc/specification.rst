Tarazed-EOC specification
=========================

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It lies under the pixel matrix as a strip
6,400 um wide. It takes hits from the matrix's 64 double columns, sorts them
by arrival time and sends them to the serializer block as 64-bit frames, at
up to one hit per 115 MHz cycle (115 Mhit/s). You configure it and read its
rate counters over AXI4-Lite.

Everything seen at the ports and in the registers, to the bit and the cycle,
is specified in the Tarazed-EOC interface and is not repeated here.

Data flow
---------

A hit leaves its double column as a 32-bit word on a valid/token bus. The
end-of-column unit (EOC) under that column registers the word at its pins,
decodes the two Gray codes, extends the 14-bit arrival time against the
22-bit time base `time_now`, computes the time over threshold (TOT) and keeps
the hit in a buffer of `EOC_DEPTH` entries. A 16-way arbiter in each
partition passes one hit per cycle to the bin sorter. The sorter checks the
hit against its closing and drain pointers, then writes it into the SRAM row
of its time bin or drops it and reports why. When `time_now` has moved a
programmed window past a bin, the bin is closed, and its hits are read out in
time order at one per cycle while the top returns credits.

The top counts the time stamp, drives it to the matrix and synchronizes it
into `core_clk`. It takes the four partitions' sorted streams through
pipeline stages into receive FIFOs and merges them bin by bin into one
ordered stream of 48-bit hit packets. The packer fills 64-bit frames with
these packets, and a 512-frame FIFO holds the frames for the serializer
block. An AXI4-Lite slave holds the configuration, the status and the rate
counters.

The readout is data driven. Nothing is triggered, and every hit that a
sorter accepts reaches the frame output unless a reset intervenes. Each
partition sorts in one deep shared memory and keeps only a small buffer per
column, because one deep buffer needs far less storage than many small ones
for the same loss rate ("A HL-LHC CMS pixel detector ASIC in 65nm
technology", section "PR optimization for memory/latency units").

Units
-----

=========  ===================  ==========================  =====  ============================================
Level      Unit                 Module                      Count  Job
=========  ===================  ==========================  =====  ============================================
partition  end-of-column unit   `eoc_unit`                  16     column handshake, Gray decode, time
                                                                   extension, TOT, hit buffer
partition  arbiter              `eoc_arbiter`               1      16-way round robin in two registered levels
                                                                   of 4 x 4, one grant per cycle
partition  bin sorter           `bin_sorter`                1      drop checks, bin counts, two SRAM banks,
                                                                   bin closing, read engine, output register
top        time stamp           `ts_counter`, `ts_sync`     1      14-bit Gray count on `ts_clk`, its
                                                                   synchronizer and `time_now` on `core_clk`
top        stream receivers     `stream_rx`                 4      pipeline stages, 16-entry receive FIFO,
                                                                   credit return
top        merge                `hit_merge`                 1      4-way merge in bin order, packet build,
                                                                   time markers
top        packer               `frame_packer`              1      48-bit packets into 64-bit frames, flush of
                                                                   a partial frame
top        frame FIFO           `frame_fifo`                1      512 x 64 on two SRAMs, show-ahead output
top        registers            `axil_regs`,                1      AXI4-Lite slave, configuration, status,
                                `rate_counters`                    rate counters
=========  ===================  ==========================  =====  ============================================

The partition is `eoc_partition` and the top level is `tarazed_eoc`, which
holds four identical partitions, `u_part0` to `u_part3`. SRAMs, clock gates,
synchronizers and reset synchronizers are used only through their wrappers:
`sram_2p_512x32`, `clock_gate`, `sync_2ff` and `reset_sync`.

Formats
-------

The design passes four words. Their fields are given to the bit in the
Tarazed-EOC interface, in the sections named below.

===========  ====  ====================================================
Word         Bits  Defined in (Tarazed-EOC interface)
===========  ====  ====================================================
column word  32    Column interface
sorter word  32    Partition interface
hit packet   48    Hit packets and frames
frame        64    Hit packets and frames
===========  ====  ====================================================

The time base `time_now` counts 25 ns ticks in 22 bits, so it wraps after
104.9 ms. The sorter word keeps only arrival time [9:0], and the top rebuilds
the full arrival time from the bin time that travels on `sort_done`. Four
packets fill three frames. The merge sends a time marker packet each time it
passes a 1024-tick boundary (every 25.6 us), and the packer
completes a partial frame with filler after 8 cycles without a packet.

Note that the discharge-end field cannot always tell an end in the arrival's
1024-tick block from its mirror image in the next block. The design then
takes the earlier end, as the interface states under "Time over threshold".
For hits of true TOT T, about T/2048 of them are reported short in this way
(1.5% at T = 30, 15% at T = 300).

Rates and latency
-----------------

Each partition writes one hit and reads one hit per cycle. The top delivers
one packet per cycle, which is 115 Mhit/s, or 114.99 Mhit/s at the 8.696 ns
period. At 48 bits a packet this is 0.75 frames per cycle, so the frame port
carries 86.25 Mframe/s (5.52 Gbit/s) at full rate.

A column delivers at most one word every 3 cycles (38.3 Mword/s), because
its token and its next word each cross the 6.4 mm matrix lines. Sixteen
columns can therefore offer 5.3 words per cycle to a partition that sorts
one. The EOC buffers and the column handshake absorb the excess, and a
column whose EOC is full is held off without loss.

Bin width
~~~~~~~~~

A tick is 25 / 8.696 = 2.875 cycles. At one hit per cycle a bin of 2^k
ticks receives 2.875 x 2^k hits for its 16 slots: 2.9, 5.75 and 11.5 for
k = 0, 1 and 2. Wider bins fill, so they serve only lower rates (the
interface lists the rate for each k).

Bins must still be wide for long pulses. A column word holds the
discharge end, so it leaves the matrix no earlier than TOT ticks after the
hit's arrival, and the sorter stores it only while its bin is open, W x 2^k
ticks. At k = 1 the longest window is 62 ticks, and every hit with a longer
TOT would be dropped as late. `cfg_bin_shift` is therefore 3 bits and k
runs from 0 to 7: with k = 6 and W = 31 the window is 1,984 ticks, which
covers the 10-bit TOT range. The reset value stays at k = 1 and W = 4.
Every k keeps a 2^k-tick bin inside one 1,024-tick block, so the sorter
word's arrival bits [9:0] and the bin time's bits [21:10] still give the
full arrival time.

Window and ring
~~~~~~~~~~~~~~~

The sorter holds a ring of 64 bins. The window is 1 to 31 bins, so at least
33 bins of the ring are left for a drain that lags behind closing. At 2-tick
bins this is 66 ticks, or 1.65 us, by which the drain may fall behind before
new hits are dropped as early. The frame FIFO adds 512 frames in
front of this, which is 682 packets or 5.9 us at full rate.

A hit that reaches its sorter after its bin has closed is dropped as late.
Choose the window so that W x 2^k ticks exceed the longest TOT to be
kept plus the time that a hit waits in the matrix and in its EOC.

Latency
~~~~~~~

A hit stays in its sorter until its bin closes, which is between W x 2^k and
(W + 1) x 2^k ticks after its arrival for a window of W bins and a bin of
2^k ticks, plus the lag of `time_now`. At the reset values (W = 4, k = 1)
this is 8 to 10 ticks, or 200 to 250 ns. The pipelines before and after the sorter add a fixed number of
cycles, which the top bench measures (see runs/).

The sorter's read latency, from the read address register to the partition
output, is 3 cycles and must not exceed 4. The SRAM samples the address at
the first edge, its data is registered at the macro at the second, and the
bank select feeds the output register at the third.

Credit loop
~~~~~~~~~~~

Every word that a partition reads needs a credit, and the top returns one
for each word that the merge pops. At full rate the credits must cover one
round trip. Counted in cycles, the loop is:

======  ==========================================
Cycles  Step
======  ==========================================
1       read issue (read address register)
3       SRAM read, `DOUT` register, output register
2       forward pipeline stages to the top
1       receive FIFO write
1       pop by the merge
1       credit register
2       credit return stages
1       credit input register in the partition
12      total
======  ==========================================

The receive FIFO holds 16 words and each partition starts with 16 credits,
which leaves 4 cycles of margin, enough for one more stage each way if the
floorplan needs it.

Sustained overload
~~~~~~~~~~~~~~~~~~

While the sorters' backlog stays clear of the early rule, the top sends a
packet in every cycle in which hits wait. When more than one hit a cycle is
offered for long enough, the sorters fall behind `time_now` until new hits
are dropped as early. Because the merge keeps the four drain pointers close
together, the four partitions drop hits over the same stretch of bins, which
then holds no word in any partition. Such a stretch was up to about 50 bins
long in the top bench. The merge may send a hit of a later bin only once
every partition's `sort_done` has passed the stretch.

The sorter therefore passes a whole stretch of empty closed bins in one
step. It looks ahead over the 63 ring entries after D for the first bin that
holds words or is not yet closed, and D moves straight to that bin when it
leaves an empty or fully read bin. The look-ahead takes three pipeline
stages, so its target comes from the state three cycles earlier. That is
safe because a closed bin never gains a word and D only moves forward. The
sorter falls back to one bin a cycle while no target is ready, shortly after
a change of `cfg_window` or `cfg_bin_shift` and after D moved by more than
one bin (Tarazed-EOC interface, "Read order and flow control").

With a sorter that passed one empty bin a cycle, the merge sent nothing for
39 cycles in a workload run at 1.2 hits a cycle (seed 2) while partition 0
passed 49 empty bins and the other receive FIFOs held 27 to 39 words of
later bins. A deeper receive FIFO only shortened such waits (32 words gave
114.54 Mhit/s at 1.25 hits a cycle, seed 1).

The top bench's overload run offers 1.2 hits a cycle and measures the
delivered rate over 5,543 cycles, in three rounds from a reset, each with
its own seed. The run fails below 114.9 Mhit/s. Rates in Mhit/s:

======  =================  ==========
Seed    One bin a cycle    Look-ahead
======  =================  ==========
1       114.93             114.93
2       114.08             114.93
3       114.19             114.95
======  =================  ==========

With the look-ahead, the overload rounds at seeds 4 to 9 deliver
114.95 Mhit/s, and the workload run delivers 114.93 to 114.95 Mhit/s at
1.05, 1.2 (seed 2), 1.25 (seed 1) and 1.3 hits a cycle.

Memories
--------

Every SRAM is `RM_IHPSG13_2P_512x32_c2_bm_bist` (685.49 x 219.77 um), a
two-port macro in which port A writes and port B reads. The wrapper ties
`A_DLY` and `B_DLY` high and the BIST inputs off.

============  ===========  ===================================================
Use           Macros       Organisation
============  ===========  ===================================================
bin sorter    2 in each    64 bins of 16 words, 1,024 hits. Bank 0 holds the
              partition    even bins and bank 1 the odd bins, at address
                           {bin[5:1], slot[3:0]}.
frame FIFO    2            512 frames of 64 bits, bits [31:0] in one macro and
                           bits [63:32] in the other.
============  ===========  ===================================================

The design holds ten macros, eight in the partitions and two at the top.

The macro has no read-write conflict handling, so the design keeps the two
ports off one address by rule. The sorter writes only into open bins and
reads only closed bins, and it starts to read a bin at least 3 cycles after
the bin closed, when every write into it has completed. The early check
keeps a new bin out of the ring slot of a closed bin that has not been read.
The frame FIFO reads an entry no earlier than the cycle after its write.

`RM_IHPSG13_2P_1024x32_c2_bm_bist` is withdrawn from the memory release and
is never instantiated. The technology set-up script, `scripts/tech_setup.tcl`,
removes every view of it from the installed PDK before any step runs.

Clocks, resets and modes
------------------------

==========  ===============================  ==========  ===========  ===========
Clock       Source                           Period      Setup unc.   Hold unc.
==========  ===============================  ==========  ===========  ===========
`core_clk`  port, from the serializer block  8.696 ns    0.26 ns      0.05 ns
`ts_clk`    port, from a pad                 25.0 ns     0.75 ns      0.05 ns
`axi_clk`   `core_clk` through a clock gate  17.391 ns   0.52 ns      0.05 ns
            enabled by `s_axil_aclken`
==========  ===============================  ==========  ===========  ===========

`core_clk` and `ts_clk` are asynchronous. Only two signals cross from
`ts_clk` to `core_clk`: the time stamp, as a Gray code, and `ts_rst_n`. Each
passes through `sync_2ff`. The AXI4-Lite master runs on the chip's clock
divided by two, and `s_axil_aclken` gives you its phase at the boundary. It
is high in each `core_clk` cycle that ends on an AXI clock edge, and it
enables the clock gate that makes `axi_clk`. Paths between `axi_clk` and
`core_clk` are timed as one clock family.

Each clock domain has its own active-low reset pin, which enters a
`reset_sync` at the top. The `axi_clk` registers feed `core_clk` registers
and read them, so `core_rst_n` and `s_axil_aresetn` are synchronized to
`core_clk` in both edges: the core reset takes effect at the third edge
after its pin falls and is released at the third edge after it rises, the
AXI4-Lite reset at the second. A clear that
came straight from the pin could reach a register of the other domain part
way through a cycle and load a mixed address, data word or counter, on a
path that no timing check sees. Synchronized, the clear is timed like data
(recovery, removal and the paths through each flop's clear). The core reset
has a second copy of its output register, which drives only the AXI ready
gates, so that the port closes at the same edge as the registers behind it
enter reset. That copy is why the core reset has a third stage: a
synchronizer's first stage may feed only its second. `ts_rst_n` only clears the `ts_clk` count and takes effect at once.

================  ==========  ===================================================
Reset             Domain      Resets
================  ==========  ===================================================
`core_rst_n`      `core_clk`  partitions, receivers, merge, packer, frame FIFO,
                              configuration and counters
`ts_rst_n`        `ts_clk`    the Gray count, and `time_now` is held while the
                              synchronized `ts_rst_n` is asserted
`s_axil_aresetn`  `axi_clk`   the AXI4-Lite interface only
================  ==========  ===================================================

The partitions receive the top's released core reset, so all five core-clock
regions leave reset in the same cycle. What each reset alone does at the
ports is given in Tarazed-EOC interface, section "Resets". Three rules
behind it matter for the design:

- A `ts_rst_n` restarts the Gray count, which can change many bits at once.
  The top therefore synchronizes `ts_rst_n` into `core_clk`, holds
  `time_now` while its synchronized `ts_rst_n` is asserted, and continues
  from the next wrap, so `time_now` never runs backward.
- After `core_rst_n`, the partitions start closing bins only once `time_now`
  is valid.
- The configuration that the core uses lives in `core_clk` registers that
  only `core_rst_n` resets, so an AXI4-Lite reset alone leaves the data path
  running.

A partition takes a new window or bin width only while it holds no hit, so
stored hits are never remapped.

The modes are `func` and `shift`. In `shift`, `core_clk` and `ts_clk` run at
20 MHz (50 ns) and `scan_mode` holds every clock gate open.

Clock gating and power
----------------------

The detector module idles at full bias between beam periods, and its cooling
is sized on that state, so the design must draw little power while it has no
hits. Units without hits are therefore clock gated ("A HL-LHC CMS pixel
detector ASIC in 65nm technology", sections "Low power digital" and "Power –
services – equipment safety").

Each partition gates `core_clk` at its root. The enable register sets the
gate open while any `col_valid` is high or the partition is busy, that is,
while an EOC, the arbiter, a bin, the read pipeline or the output register
holds a hit. The gate leaves a small region on the free clock:

- the enable register,
- the credit input register and the credit counter,
- the configuration copies,
- the closing and drain pointers and `sort_done`.

Credits that return to an idle partition are therefore counted, and its
pointers and `sort_done` follow `time_now`. The top's merge pointer also
runs on the free clock.

The sorter's look-ahead sits behind a gate of its own on the free clock,
`u_sorter.u_look_gate`, which is open while the store holds words or a
look-ahead stage is valid (`look_valid`, `reach_ready`, `reach_valid`). Every
look-ahead register holds its value otherwise: the three valid flags load 0
from an empty store and a cleared stage before them, and the other registers
load only behind those flags. The gates that synthesis infers for the
look-ahead's register groups sit behind it, so that at idle their clock pins
stay still. In release 1.2 those 24 gates a partition stood on the free
clock. Behind the look-ahead's gate the block's idle power fell from 6.07
to 5.69 mW (release 1.3's power record, run W7 against W1).

Synthesis infers clock gates for the other enabled registers, and the top
gates its merge, packer and frame FIFO path in the same way. At least 90% of
the flops must be behind clock gates.

Idle standard-cell power, with clocks running and no hits, must be at most
15% of the sustained workload's, both taken at the same corner and clock.
The ratio is taken on standard-cell power only, because SRAM power would
distort it. About 22 mW of SRAM power at full load and almost none at idle
(an estimate) would let a design whose cell power idles at 25% pass a 15%
check. The idle-power script measures both figures from the top bench's
workload and idle activity.

Floorplan
---------

The die is a strip 6,400 um wide along the south side of the matrix. Its
height follows the first synthesis, and it is first estimated at 1,080 um.

=========  ============================================  =====================
Region     Place                                         Size (estimate)
=========  ============================================  =====================
port band  north edge, between the partitions and the    6,400 x 21.58 um
           10 um margin
partition  north edge, x = 10 + 1,600p um, under the     1,580 x 740 um
p          port band, orientation R0
channels   between partitions                            20 um (limit 30 um)
top band   south edge, under the partitions              6,400 x 300 um
=========  ============================================  =====================

Partition p therefore starts at x = 10, 1,610, 3,210 and 4,810 um. Across
the die, 10 + 4 x 1,580 + 3 x 20 + 10 = 6,400 um. Down the die, 10 um of
margin, the 740 um partition, a 20 um channel, the 300 um top band and
10 um of margin add up to the 1,080 um first estimate, before the port band.

As built, the synthesized partition (14,794 cells at `EOC_DEPTH` 3, with
scan flops 369,838 um2) plans its cells with 3% for repair and its SRAMs
at 682,234 um2. At 52% of the 1,570.08 um core width that takes 222 rows of
3.78 um, so the partition is 1,580 x 846.72 um. That outline was frozen with
the RTL. The sorter's look-ahead (see "Sustained overload") came later and
brought the partition to 16,265 cells and 392,765 um2 with scan flops, which
at 52% would take 229 rows, and release 1.0 placed at 54.4% in the frozen
222 rows. Release 1.1 recovered the area in the same outline. The EOC
decodes an accepted word from its input register in the token cycle
instead of keeping a decoded copy (512 flops fewer), synthesis puts up to
8 registers behind each clock gate, and placement rebuilds synthesis's
buffers inside the logic. The partition now synthesizes to 16,173 cells
and 362,198 um2 with scan flops, and places at 51.8%. The 222 rows stay,
whatever the cells would ask for. The top band grew to
383.12 um, because the nets that pass beside the FIFO SRAMs need 16 rows
under them and 24 over them: 1.34 + 16 x 3.78 + 4 + 219.77 + 4 + 2.81 +
24 x 3.78 = 383.12 um, where 2.81 um is the row above the SRAMs'
halo, rounded up to a whole row.

Above the partitions, the port band holds a buffer (`sg13g2_buf_2`, 2.4 um
wide) for each of the 3,072 north ports, in the row under its pin, so that
no port meets a partition pin directly. Rows are kept 4 um clear of every
block, so the band starts on the first whole row above that halo, 6.46 um
above the partitions, and its four rows add 4 x 3.78 = 15.12 um. The
buffers fill 29% of them. The die is therefore 10 + 383.12 + 20 + 846.72 +
21.58 + 10 = 1,291.42 um high.

Pins
~~~~

The north pins of double column n lie in [100n, 100n + 100) um, in column
order from the west. Each column has 48 of them (32 data, valid, token and
14 time-stamp drops), so each partition has 768 north pins and the die
3,072. At a spacing of about 2.1 um they sit on vertical layers with a
routing pitch of 0.48 um. The frame, AXI4-Lite, clock, reset and test pins
are on the south edge of the die, and the partition's own south pins (144)
sit in the gap between its two SRAMs.

Inside a partition
~~~~~~~~~~~~~~~~~~

From north to south:

- each EOC in its column's 100 um slice, under its pins,
- the arbiter's first level under each group of four EOCs, and its second
  level at the center,
- the sorter logic across the middle,
- the two SRAMs along the south edge, mirrored (MX) so that their pins,
  which lie on one long edge of the macro, face the logic.

The two SRAMs take 2 x 685.49 = 1,371 um of the 1,580 um width. The
remaining 209 um are mostly left as a gap at the center, through which the
south pins and the output stage reach the top. The root clock gate and its
enable register sit beside `core_clk`'s pin at the south center.

Top band
~~~~~~~~

The frame FIFO's two SRAMs sit side by side at the center of the band,
orientation R0, with their pins facing the frame, clock and AXI4-Lite pins
on the south edge. The 300 um band holds their 219.77 um height and about
80 um north of them for the merge and the packer. The AXI clock gate stands
beside the `s_axil_aclken` pin.

Each receiver starts under its partition's south gap, at x = 800, 2,400,
4,000 and 5,600 um. Its pipeline stages sit at fixed places along the band,
and its receive FIFO beside the merge at x = 3,200 um, so the merge reads the
FIFO heads and pops them locally. The farthest receiver is 2.4 mm from the
merge. The time-stamp counter sits beside the `ts_clk` pin.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 and have their supply pins on Metal4.

=========  ======================  =====================  ============
Level      Signals                 Power grid             Supply pins
=========  ======================  =====================  ============
partition  Metal1 to Metal5        Metal5 and TopMetal1   TopMetal1
top        Metal1 to TopMetal1     TopMetal2              TopMetal2
=========  ======================  =====================  ============

Metal5 straps cross each SRAM's Metal4 supply pins. At the top, TopMetal2
carries power and joins each partition's TopMetal1 supply pins.

Static IR drop must be at most 2% per rail. Because the drops of the two
levels add, the limit is shared as 1% in a partition and 1% at the top
(12 mV each at the nominal 1.2 V).

Utilization is standard-cell area plus macro area over core area, measured
on the placed design before the clock tree.

Spare cells
~~~~~~~~~~~

Release 1.2 must take a change of function in metal alone, so both levels
carry groups of spare cells that such a change can wire up without moving a
cell. Every group holds the same cells, chosen from those that the logic
uses most in release 1.1's placed layouts:

====================  =====  ==========  ======================================
Cell                  Count  Area (um2)  Instances in release 1.1 (partition +
                                         top)
====================  =====  ==========  ======================================
`sg13g2_sdfrbpq_1`    2      127.0       3,673 + 4,630, every register
`sg13g2_a22oi_1`      1      10.8        2,642 + 2,332
`sg13g2_inv_1`        2      10.9        2,243 + 1,066
`sg13g2_nand2_1`      2      14.5        923 + 752
`sg13g2_nor2_1`       2      14.5        531 + 549
`sg13g2_o21ai_1`      1      9.1         813 + 457
`sg13g2_xor2_1`       1      14.5        1,059 + 235
`sg13g2_mux2_1`       1      18.1        0 + 8
`sg13g2_buf_2`        1      9.1         952 + 4,495
`sg13g2_tielo`        4      29.0        ties for the group's 31 inputs
total                 17     257.6
====================  =====  ==========  ======================================

Synthesis builds selections from `a22oi` and `o21ai` pairs, and the mux is
there because a changed selection is the most common change of function and
a mux makes it in one cell. An XOR and an inverter give an XNOR, and the
buffer drives a longer wire than the 1x cells.

Every input is tied low by a tie cell of the same group, which holds at most
8 pins (Liberty's fanout limit). Every output is left open. With all inputs
low the flops are held in reset, and none of them is on a scan chain,
because the groups are added after the chains are stitched.

The spares are named so that a query finds them. A cell is
`spare_<group>_<cell>_<n>`, where `<cell>` is the master without the library
prefix and the drive strength (`spare_eoc3_nand2_1`,
`spare_sorter0_sdfrbpq_0`). The ties are `spare_<group>_tielo_<n>` and their
nets `spare_<group>_tielo_<n>_net`. The placement stage lists every spare
with its group, master, place, fence and clock net in `spares.tsv` beside
the placed layout.

Spacing
^^^^^^^

A change puts a spare into an existing path, which then runs from its
driver out to the group and back, over two wires of length d. At the slow
corner the path gains about

    t = t_spare + (R_driver + R_spare) x c x d + r x c x d^2

===========  ==========  =====================================================
Quantity     Value       Source
===========  ==========  =====================================================
r            1.6 ohm/um  Metal2 2.54, Metal3 1.54, Metal4 0.63 ohm/um in the
                         platform's RC settings, half of a route on Metal3
c            0.2 fF/um   Metal2 to Metal4 0.166 to 0.183 fF/um, 12% more at
                         the slow corner
R_driver     4.4 kohm    delay against load of `nand2_1` and `inv_1` in the
                         slow Liberty
R_spare      9.1 kohm    the same for the weakest spares, `nor2_1`, `a22oi_1`
                         and `xor2_1`
t_spare      0.3 ns      `a22oi_1` or `xor2_1` behind a slow input slew
===========  ==========  =====================================================

This gives t = 0.3 ns + 2.7 ps/um x d. The r x c x d^2 term stays under
0.02 ns up to 240 um and is dropped. A change may spend half of the setup
slack that the 10th percentile of a unit's endpoints keeps in release 1.1's
sign-off at the slow corner, which leaves the other half for its own logic
and for the difference between estimate and extraction. Its reach is then
d = (slack / 2 - 0.3 ns) / 2.7 ps/um.

A group at the middle of a region w wide and h high reaches all of it if
w / 2 + h / 2 is at most the reach. A unit that is wider is cut west to east
into bands of equal cell count, with a group for each band. The extents are
those of the unit's registers (5th to 95th percentile) in the placed
layouts.

=========================  ===========  ============  =================  ======
Unit                       Slack (ns)   Reach (um)    Extent (um)        Groups
=========================  ===========  ============  =================  ======
EOC unit                   1.93         240           100 x 250          16
arbiter                    4.37         700           1,100 x 50         1
sorter pipeline            1.96         250           540 x 260          3
banks' control             1.96         250           350 x 110          1
receiver                   6.13 - 6.48  1,000         700 x 310          4
merge and packer           0.49, 3.51   none, 540     700 x 80           1
frame FIFO control         3.53         540           1,080 x 60         2
registers and counters     4.27         680           360 x 360          1
=========================  ===========  ============  =================  ======

The banks' control is the read and write address, enable and data registers
and the read pipeline (`u_sorter.read_*`, `write_*`, `r1_*`, `r2_*`), and the
sorter pipeline is the rest of the sorter's logic except the `DOUT`
registers at the banks' pins, which hold no logic. The EOC groups, 150 um
north of the arbiter's first level, reach it as well. The merge's nearest
paths keep too little slack for any detour, so a change on them must resize
or restructure in place. The merge's group serves its other paths, whose
median slack is 5.95 ns. The merge and the packer share one group, which
reaches the packer. A group for each filled the crowded rows over the frame
FIFO's memories until global routing met its reserve there.

This gives 21 groups in a partition (5,410 um2, 1.4% of its 381,759 um2 of
standard cells) and 8 at the top (2,061 um2). The top is limited by wire
length, not area, and its count follows from the units and the reach.

Placement and clocks
^^^^^^^^^^^^^^^^^^^^

The groups are placed after the last global placement of a level, once
repair has buffered the logic. The stage finds each unit's cells by instance
name, takes the fence that holds most of them, and sets the group at the
median place (x and y) of those cells, where detailed placement legalizes
it. The median keeps a receiver's far pipeline stages from pulling its
group away from its FIFO. A group in a fence joins that fence.

Spare flops sit on the clock tree below their unit's gate:

==========================  =====================================  ==========================
Groups                      Unit gate                              Spare flops' clock
==========================  =====================================  ==========================
every group of a partition  `u_root_gate`                          behind a spare clock gate
receiver n                  `u_rx<n>.u_rx_gate`                    the unit gate's tree
merge, packer, frame FIFO   `u_path_gate`                          the unit gate's tree
registers and counters      `u_axi_gate` (`axi_clk`)               the unit gate's tree
==========================  =====================================  ==========================

In a partition, the spare flops sit behind a spare clock gate,
`clock_spare_gate_0`, which hangs on the root gate's clock and stays shut.
Its test enable is tied low, and its enable comes from
`clock_spare_enable_0`, a flop whose data and reset are tied low, so that
it holds 0 from power-up. A tie on the enable itself would make the timer
stop the clock at the gate and leave the spare flops unclocked, which the
flow's endpoint check and sign-off's check of constrained endpoints refuse,
as they would refuse a spare flop with its clock pin tied. The gate, its
flop and their tie stand at the median of the groups' places, where the
tree reaches them like any other gated branch.

In release 1.2 the spare flops sat directly on their units' gated clocks.
That cost no idle power, since each unit gate but `u_axi_gate` closes at
idle, but at the workload each partition's 42 spare flops, at 21 places,
kept their clock pins and the tree's branches to them switching: 0.82 mW
in the block's flat run, and the partition's sign-off power had risen from
18.74 to 19.62 mW when they were added. Behind the shut gate the four
partitions' spares draw 0.03 mW in all (release 1.3's power record, run
W14 against W1).

The top's 16 spare flops drew 0.07 mW at the workload, so the top keeps
them on their unit gates' trees. Spare gates there took the merge's and
the FIFO's spare flops 0.4 ns off their units' clock (the design review,
46). The top's clock tree stage instead moves each spare flop that the tree
left outside the clock of the registers it serves onto the nearest net of
its unit's tree, within 200 um, that brings it inside, and delays the
registers' spare flops, whose registers sit behind further gates, by two
cells.

A change that takes a partition's spare flop rewires its data, reset and
output, and opens the spare gate in metal: it drives the gate's enable from
a spare inverter whose input stays on its tie. All 42 spare flops are then
clocked again, as in release 1.2. Opening the gate by releasing its flop
instead would open it one edge late after power-up. At both levels `make
check-skew` holds every spare flop's clock between the 5th and 95th
percentile of the registers that its group serves, give or take 50 ps, at
the slow and fast corners.

The tree builder refuses a sink that carries dont_touch, so the spare flops
carry none. No timing path reaches them, and repair leaves them alone. Every
other spare and every tie carries dont_touch, so that repair neither sizes
nor removes them. `make check-spares` checks the final layouts of both
levels: every spare is there with its own master and placed, every input is
on a tie of its own group with at most 8 pins a tie, every output is open,
every flop is clocked (in a partition, behind its spare clock gate), and
every spare clock gate is shut by its tie and its flop.

Timing budgets at the slow corner
---------------------------------

All budgets are taken at the slow corner (1.08 V, 125 C) with 5% OCV.

=====================  ==============================  ==========================================
Path                   Arithmetic                      Consequence
=====================  ==============================  ==========================================
column input           8.696 - 4.35 - 0.26 = 4.09 ns   `col_data` and `col_valid` are registered
                                                       in the EOC under their pins, and
                                                       `col_token` leaves a register there.
SRAM clock to `DOUT`   6.56 to 6.72 ns, x 1.05 gives   About 1.1 ns is left for wire, so each
                       up to 7.06 ns. 8.696 - 7.06 -   `DOUT` bit is registered at the macro pin
                       0.26 - setup (about 0.2 ns)     with no logic before it. The bank select
                                                       comes after that register.
root gate enable       4.09 ns after the column input  A registered OR of 16 `col_valid` bits and
                       budget, for up to 1.6 mm (790   one busy bit. If it misses, `col_valid` is
                       um across and 740 um down)      registered at the pins first, which opens
                                                       the gate one cycle later.
`s_axil_aclken`        8.696 - 6.1 - 0.26 = 2.3 ns     The AXI clock gate stands beside its pin.
merge wires            up to 2,400 um from a receiver  Two registered stages each way cut the path
                       to the merge                    into pieces of at most 0.8 mm.
frame port             8.696 - 3.5 - 0.26 = 4.94 ns    `frame_data` and `frame_valid` leave
                                                       registers near the south pins.
time-stamp drops       25.0 - 11 - 0.75 = 13.25 ns     This covers the buffered path from the
                                                       counter to the farthest drop, about 4.3 mm
                                                       away. A Gray code changes one bit per
                                                       tick, so skew between drop bits is
                                                       harmless.
AXI4-Lite              17.391 - 6.1 - 0.52 = 10.77 ns  No special placement.
=====================  ==============================  ==========================================

The SRAM timing comes from the macro's Liberty model. The budgets must hold
also at the fast corner, and hold uncertainty is 50 ps in every case.

Sizes
-----

Cell estimates are 16,000 for a partition and 9,000 for the top, 73,000 in
all with the ten SRAMs. `EOC_DEPTH` was planned at 2, and the first
synthesis sets it within 1 to 3 to bring the partition nearest its
estimate. At depths 1, 2 and 3 a partition synthesized to 10,120, 12,641 and
14,069 cells, so `EOC_DEPTH` is 3. It sets the burst tolerance of a column,
not the sort rate.

The partition's size follows from its cells and SRAMs at 52% utilization.
With about 19 um2 per cell (an estimate between simple gates of 7 to 18 um2
and scan flops of 64 um2):

==============================  =============================================
Item                            Arithmetic
==============================  =============================================
standard cells                  16,000 x 19 = 304,000 um2
SRAMs                           2 x 685.49 x 219.77 = 301,300 um2
core area at 52%                (304,000 + 301,300) / 0.52 = 1,164,000 um2
height at 1,580 um width        1,164,000 / 1,580 = 737, so 740 um
==============================  =============================================

Each 1 um2 of average cell area moves the height by about 19.5 um, so the
first synthesis fixes the height. The width stays at 1,580 um, set by the
16 column slices of 100 um less a 20 um channel.

The top band needs the frame FIFO's two SRAMs (301,300 um2) and about
171,000 um2 of cells (9,000 x 19, an estimate) in the 6,400 x 300 um band,
about 25% of it. The top is limited by wire length and pin placement, not by
area.

Scan
----

Every chain holds at most 500 flops, all of one clock. In shift mode the
chains run at 20 MHz, so loading a full chain takes 25 us. `scan_mode` holds
every clock gate open. The reset synchronizers stay out of the chains, so
that their outputs hold 1 while the tester keeps the reset pins released.

The first synthesis fixed the counts:

=========  ================================  ==========================  =====
Level      Flops                             Chains                      Ports
=========  ================================  ==========================  =====
partition  4,020 on `core_clk`               10 of 402                   10
top        4,853 on `core_clk`, 87 on        10 of 485 or 486, one of    12
           `axi_clk`, 28 on `ts_clk`         87, one of 28
=========  ================================  ==========================  =====

With four partitions the top has `scan_in[51:0]` and `scan_out[51:0]`. The
chains are stitched by location after placement.

Verification
------------

The release and merge protocol and the sorter's write and drain pipeline are
model-checked before their RTL. The models, what they found and what they
leave out are described in Tarazed-EOC models. The partition bench measures
the sort rate at the 2-tick bin, the read latency and the capacity. The top
bench checks every packet against the reference model, and its workload run
measures the delivered rate and gives the activity for the power figures.
It follows each hit from its token to the sorter's checks on a model of the
time base, the EOC buffers and the arbiter, so that it knows exactly which
hits close late, except while a partition may still hold an older `CTRL`
and just after a core reset. Its stall run holds the frame output until the frame FIFO
is full and accounts for every offered hit, by delivery or by the counter
of its drop cause.

Targets and results
-------------------

The benches print each figure as `FIGURE name value`. The measured values,
each with the run that gave it, are in the README's targets table and in the
table of runs.
