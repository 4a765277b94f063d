Tarazed-EOC interface
=====================

Tarazed-EOC takes hits from the 64 double columns of the pixel matrix, sorts
them by arrival time in four partitions of 16 double columns, merges the four
sorted streams and sends them to the serializer block as 64-bit frames. This
document gives everything that is seen at the ports and in the registers, so
that you can verify the design from it. Sizes, floorplan and clocking are in
the Tarazed-EOC specification.

Clock cycles are `core_clk` cycles unless stated. "Cycle t" is the clock
period that ends with rising edge t. A signal "in cycle t" is its value
sampled at edge t.

Time base
---------

The matrix latches a 14-bit Gray time stamp counted on `ts_clk` (40 MHz, one
tick is 25 ns, or 2.875 `core_clk` cycles). The top counts it in `ts_counter`,
drives it to the matrix on `ts_drop`, and synchronizes it into `core_clk`,
where it becomes `time_now`, a 22-bit binary count of ticks.

`time_now` follows these rules, in order, once per cycle:

1. `time_now` does not change at a `core_clk` edge when `ts_rst_n` was low
   at the second or third `core_clk` edge before it.
2. Until the first count is taken after a core reset, `time_now` is 0. The
   first count c taken gives `time_now` = 16,384 + c, so the first valid
   value is never 0. A partition and the merge take the first non-zero
   `time_now` or `sort_done` after reset as the start of a valid time base,
   and keep that as a flag, because the time base later passes through 0 at
   its wrap.
3. A count equal to the low 14 bits of `time_now` holds it. A count one above
   them (modulo 16,384) advances `time_now` by one, carrying into bits
   [21:14] at the wrap.
4. Any other count starts the next wrap: `time_now` becomes
   {`time_now[21:14]` + 1, count}. This is what follows a `ts_rst_n` alone,
   so `time_now` never runs backward.

`time_now` itself wraps at 2^22 ticks (104.9 ms). Every comparison of times
in this document is taken modulo 2^22 on the signed difference, so a time is
"before" another when their difference, as a 22-bit two's complement number,
is negative.

`time_now` lags the matrix's count by the synchronizer and the broadcast
registers, so a hit can carry an arrival count slightly ahead of `time_now`.
`time_now` takes a count at the fourth `core_clk` edge after the `ts_clk`
edge that puts the count on `ts_drop`, or at the fifth when the
synchronizer's first stage misses it. Each partition extends arrivals
against a copy registered one edge later.

Column interface
----------------

Each double column n (0 to 63) has `col_data[32n+31:32n]`, `col_valid[n]`
and `col_token[n]`. The column word is:

======  ==============================================
Bits    Field
======  ==============================================
31:24   pixel address in the double column
23:10   arrival time stamp, 14-bit Gray
9:0     discharge end, low 10 bits of the 14-bit Gray
======  ==============================================

Handshake
~~~~~~~~~

The column holds a word on `col_data` with `col_valid` high until it has
seen `col_token` high for it. `col_token` is a one-cycle pulse, one for each
accepted word. Both lines cross the 6.4 mm matrix, with 4.35 ns each way, so
the end-of-column unit (EOC) registers `col_data` and `col_valid` at its
pins and drives `col_token` from a register.

==========  ===================================================================
Cycle       Event
==========  ===================================================================
t           word A at the pins, `col_valid` high
t+1         A in the EOC's input register; the EOC accepts it if its buffer
            has room and `cfg_col_enable[n]` is set
t+2         `col_token` high at the pins
t+3         the column shows its next word B, or `col_valid` low
t+4         B in the EOC's input register, and may be accepted
==========  ===================================================================

The table gives the fastest case. A token can come later, and the column
must wait for it. The first word that reaches an idle partition gets its
token one cycle later (`col_token` at t+3), because the partition's clock
gate must open first. While the core reset holds a partition its gate is
closed: a word that waits at the pins through a reset gets its token three
cycles after the first cycle in which the partition's `rst_n` is high. A column therefore
delivers at most one word every 3 cycles. After an accept
the EOC takes no new word from its input register for two cycles, because
the register still holds the accepted word then, and it decodes the
accepted word from that register in the token cycle. A word shown in the
same cycle as `col_token` is the word being accepted, never the next one.
The column must not change or withdraw a word before it has seen its
token: a word changed in the cycle after its accept would be stored with
the new word's pixel address and time stamps. A column whose
enable is clear gets no token and its words wait. Clearing an enable does not
affect a word already accepted.

While the core reset is asserted, and in the cycles that follow it until the
input registers have been loaded once, `col_token` stays low.

Arrival time extension
~~~~~~~~~~~~~~~~~~~~~~

The EOC decodes the 14-bit Gray arrival to binary a, and extends it against
`time_now` to a 22-bit arrival time A. With d = (a - `time_now[13:0]`) mod
16,384:

- d < 64: the hit is d ticks ahead, and A = `time_now` + d;
- otherwise the hit lies in the past, and A = `time_now` - (16,384 - d).

The first case covers hits that carry a count ahead of the lagging
`time_now`, also across a wrap of the 14-bit count: the addition carries
into bits [21:14]. For example, with `time_now` = 3 x 16,384 + 16,383 and
a = 1, d is 2 and A is 4 x 16,384 + 1.

Time over threshold
~~~~~~~~~~~~~~~~~~~

The discharge-end field holds the low 10 bits of the 14-bit Gray count at
discharge end. These are not a 10-bit Gray code. With g the 10-bit Gray
decode of the field, the low 10 bits of the end time are g when bit 10 of the
end time is 0, and 1023 - g when it is 1.

The end lies in the arrival's 1024-tick block or the next one:

1. Candidate 1 takes bit 10 from a: e1 = (a[10] ? 1023 - g : g). If
   e1 >= a[9:0], TOT = e1 - a[9:0].
2. Otherwise candidate 2 takes the next block: e2 = 1023 - e1, and
   TOT = 1024 + e2 - a[9:0], limited to 1023.

TOT is 10 bits, from 0 to 1023. The field carries only the low 10 bits and
bit 10 of the end is inferred, so the rule takes the earlier end wherever
candidate 1 is valid. This is the alias: a hit whose true end lies in the
next block, with end bits e2 = end[9:0], reports candidate 1, with TOT =
1023 - e2 - a[9:0], whenever 1023 - e2 >= a[9:0]. For a true TOT of T
ticks this affects about T/2048 of hits that start at random times (1.5% at
T = 30, 15% at T = 300), for example arrival 1000 and end 1030 give TOT 17.
A true TOT of 1024 ticks or more is never reported correctly.

Worked values:

=======  ======  =====  ====  ==========================================
Arrival  End     Field  TOT   Note
=======  ======  =====  ====  ==========================================
1030     1040    536    10    decode 1007, inverted to 16, candidate 1
1020     1030    517    10    candidate 2
0        1023    512    1023  longest TOT within one block
1000     1000    540    0     zero TOT
1020     1500    818    480   candidate 2
100      1124    598    823   alias: true TOT 1024, candidate 1 taken
1020     2050    3      1023  true TOT 1030, limited
=======  ======  =====  ====  ==========================================

The benches hold every TOT value from 0 to 1023 at each of the 16 block
boundaries of the 14-bit count to these rules.

Hit buffer
~~~~~~~~~~

Each EOC holds `EOC_DEPTH` decoded hits (1 to 3; 3 in this design, chosen
at the first synthesis). The EOC accepts a word whenever its buffer,
counting the word in decode, holds fewer than `EOC_DEPTH` hits, and only
then, so it never drops a hit. A full buffer holds the column off. An EOC
passes its hits to the arbiter in the order in which it accepted them.

Partition interface
-------------------

Every partition has these ports. The top connects partition p to double
columns 16p to 16p+15 and to drops 16p to 16p+15.

=====================  =====  =========  ======================================
Port                   Dir    Width      Meaning
=====================  =====  =========  ======================================
`core_clk`             in     1          core clock
`rst_n`                in     1          core reset, released by the top
`time_now`             in     22         time base
`ts_gray`              in     14         Gray time stamp, `ts_clk` domain
`ts_drop`              out    224        `ts_gray` to each of 16 columns
`col_data`             in     512        column words
`col_valid`            in     16         column valids
`col_token`            out    16         column tokens
`cfg_col_enable`       in     16         column enables
`cfg_window`           in     5          window in bins, 1 to 31
`cfg_bin_shift`        in     3          k: a bin is 2^k ticks, 0 to 7
`sort_valid`           out    1          `sort_word` holds a hit
`sort_word`            out    32         sorted hit
`sort_done`            out    22         time of the oldest unfinished bin
`sort_credit`          in     1          one credit back
`evt_accept`           out    1          a hit was stored
`evt_late`             out    1          a hit was dropped as late
`evt_early`            out    1          a hit was dropped as early
`evt_full`             out    1          a hit was dropped as full
`scan_en`              in     1          scan shift enable
`scan_mode`            in     1          test mode, holds clock gates open
`scan_in`              in     10         scan chain inputs
`scan_out`             out    10         scan chain outputs
=====================  =====  =========  ======================================

`ts_drop` is `ts_gray` on buffers, with no register: column i's drop is
`ts_drop[14i+13:14i]`.

Every output but `ts_drop` comes from a register. `evt_*` are one-cycle
pulses, at most one of them in a cycle, one for each hit that reaches the
sorter's checks. A hit that meets no other hit in the arbiter reaches the
checks so that its `evt_*` pulse is high in the fifth cycle after its
`col_token` cycle. The arbiter passes one hit a cycle.

The sorter word on `sort_word` is:

======  =========================================
Bits    Field
======  =========================================
31:28   double column in the partition, 0 to 15
27:20   pixel address
19:10   arrival time A[9:0]
9:0     TOT
======  =========================================

Bins and drop rules
~~~~~~~~~~~~~~~~~~~

A bin spans 2^k ticks, with k = `cfg_bin_shift`. The bin of a hit is its
arrival time with the low k bits cleared (the bin time). The sorter holds 64
bins of 16 hit words in a ring, indexed by bin time bits [k+5:k].

The partition keeps two pointers, both bin times:

- the closing pointer C = bin time of `time_now`, minus `cfg_window` bins.
  A bin before C is closed and takes no more hits.
- the drain pointer D, the oldest bin not yet read. D never passes C and
  never moves backward.

A hit is checked once, in arrival order at the sorter, and then either
stored (`evt_accept`) or dropped with exactly one reason, in this priority:

1. late: its bin is before C, or before D;
2. early: its bin is 64 or more bins after D;
3. full: its bin already holds 16 words.

A hit that reaches the checks before the partition has a valid time base
is dropped as late.

A column word leaves the matrix only after its discharge end, so a hit
reaches the checks at least TOT ticks after its arrival. Its bin closes
W x 2^k ticks after the bin time, for a window of W bins, so a hit is
stored only if W x 2^k ticks exceed its TOT and its wait in the matrix and
the EOC. With k = 6 and W = 31 the window is 1,984 ticks, which covers
every TOT up to 1,023 with 961 ticks to spare. A bin holds 16 words and a
tick is 2.875 cycles, so one partition sustains at most 16 / (2.875 x 2^k)
hits a cycle:

=====  ===========  ===================================
k      Bin (ticks)  Sustained hits a cycle, one partition
=====  ===========  ===================================
0-2    1-4          1 (the sort rate)
3      8            0.70
4      16           0.35
5      32           0.17
6      64           0.087
7      128          0.043
=====  ===========  ===================================

Hits above that rate in one bin are dropped as full.

A bin at D is read only once it is closed, so a hit for the bin at D is late
whenever that bin is being read. The early rule keeps a new bin out of the
ring slot of a closed bin that has not been read yet, for example while the
top withholds credits.

Read order and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed bins are read in time order, each bin's words in the order in which
they were stored. A bin is read only when at least 3 cycles have passed
since it closed, so that every hit accepted into it has been written.
Empty closed bins are passed over. When D leaves an empty bin or the last
word of a bin, it moves in one step to the first later bin that holds words
or is not yet closed, up to 63 bins on. That bin is found from the state 3
cycles earlier, which is safe because a closed bin never gains a word. In
the 8 cycles after a change of `cfg_window` or `cfg_bin_shift`, and in the
3 cycles after D moved by more than one bin or into a bin that holds words,
D passes empty closed bins one a cycle. When the partition holds no stored hit at all, D moves at once to C
as the read side sees it, 3 cycles late. This runs on the free clock, so an
idle partition's D and `sort_done` follow `time_now`.

Each word read needs a credit. The partition starts from reset with 16
credits, and `sort_credit` high in a cycle returns one. A returned credit can
be used in the cycle after it is sampled. The top's receive buffer for each
partition must hold at least 16 words, so that every word sent on a credit
finds room. With credits and a
closed bin holding words, the sorter reads one word a cycle and
`sort_valid` is high in every cycle, also across bin boundaries, except
while D passes empty closed bins one a cycle.

Read latency. The read address register is loaded at the edge after the
credit or the bin that permits the read is seen. The SRAM samples it at the
next edge, its data is registered beside the macro at the edge after, and
the bank select feeds the output register at the third edge: the read
latency L from the read address register to the partition output is 3
cycles, and the bound is 4. Measured at the ports: with a closed, non-empty
bin and no credits, `sort_credit` sampled high at edge t is registered at
the input, the read address register is loaded at edge t+1 and the output
register at edge t+1+L, so `sort_valid` is first sampled high at edge
t+2+L.

`sort_done`
~~~~~~~~~~~

`sort_done` is the bin time of the oldest bin whose words have not all left
the output register. In a cycle in which `sort_valid` is high, `sort_done`
equals the bin time of `sort_word`. A later `sort_done` promises that no word
of an earlier bin will follow. `sort_done` never moves backward. It is 0
until the partition has seen a non-zero `time_now` after reset, and then
starts at C.

Configuration
~~~~~~~~~~~~~

`cfg_window` and `cfg_bin_shift` are taken into the partition's own copies
only in a cycle in which the partition holds no hit (none in an EOC, the
arbiter, the write pipeline, a bin, the read pipeline or the output
register). Until then the old values stay in force, so stored hits are never
remapped. When k changes, D is rounded up to a whole bin of the new width, so
after a change to wider bins D can lie ahead of C until `time_now` catches
up. A
`cfg_window` of 0 is taken as 1.

`cfg_col_enable` acts at once.

Clock gating
~~~~~~~~~~~~

The partition gates its clock at the root. The gate opens in the cycle after
any `col_valid` is high or the partition holds a hit, and closes once
neither has been true for one cycle. The enable register, the credit input
and counter, the configuration copies, the pointers C and D and `sort_done`
stay on the free clock, so credits that return while the partition is idle
are counted and an idle partition's `sort_done` follows `time_now`.
`scan_mode` holds the gate open.

Top-level ports
---------------

======================  ====  =========  ==========  ==========================
Port                    Dir   Width      Clock       Notes
======================  ====  =========  ==========  ==========================
`core_clk`              in    1                      115 MHz
`ts_clk`                in    1                      40 MHz
`core_rst_n`            in    1                      asynchronous, active low
`ts_rst_n`              in    1                      asynchronous, active low
`s_axil_aresetn`        in    1                      asynchronous, active low
`col_data`              in    2048       `core_clk`  column n at [32n+31:32n]
`col_valid`             in    64         `core_clk`
`col_token`             out   64         `core_clk`
`ts_drop`               out   896        `ts_clk`    column n at [14n+13:14n]
`frame_data`            out   64         `core_clk`
`frame_valid`           out   1          `core_clk`
`frame_ready`           in    1          `core_clk`
`s_axil_aclken`         in    1          `core_clk`  AXI clock phase
`s_axil_*`              both             `axi_clk`   AXI4-Lite slave
`scan_en`               in    1          shift
`scan_mode`             in    1          static
`scan_in`               in    52         shift
`scan_out`              out   52         shift
======================  ====  =========  ==========  ==========================

Scan chains 0 to 11 belong to the top's own logic (chain 0 holds the
`ts_clk` flops, chain 1 the `axi_clk` flops and chains 2 to 11 the
`core_clk` flops), and chains 12 + 10p to 21 + 10p to partition p.

Resets
~~~~~~

Each reset pin is asynchronous and passes through a reset synchronizer.
`core_rst_n` takes effect at the third `core_clk` edge after the pin falls
and is released at the third `core_clk` edge after it rises.
`s_axil_aresetn` does the same at the second `core_clk` edge. Both
assertion and release of these two fall on clock edges, and until a reset
takes effect the logic behind it runs on as before the pin fell, and its
ports accept transfers. `ts_rst_n` takes effect at once and is released at
the second `ts_clk` edge after the pin rises.

================  ==============================================================
Reset alone       Effect
================  ==============================================================
`core_rst_n`      Clears the partitions, the receivers, merge, packer and frame
                  FIFO, the rate counters and the configuration, and drops every
                  hit held. From the edge at which the reset takes effect,
                  `col_token` and `frame_valid` stay low until the reset is
                  released. `time_now` returns to 0 and is valid again
                  within 4 cycles. The AXI4-Lite interface holds `s_axil_awready`,
                  `s_axil_wready` and `s_axil_arready` low from the same edge
                  until the core reset is released, because the registers
                  behind it are in reset. A response already due is still
                  given, and a read accepted at that edge returns the value
                  from before it. A word
                  that waits at the column pins through the reset gets its
                  token in the sixth cycle after the first cycle in which
                  `core_rst_n` is high.
`ts_rst_n`        Restarts the 14-bit count at 0, so `ts_drop` shows 0. `time_now`
                  is held, then continues from the next wrap (rule 4 above).
                  Hits stamped before the reset are then in the past and are
                  dropped as late. Hits stamped during or after it belong to
                  the new wrap, and are dropped as early until the drain
                  pointers have moved to it. `ts_drop` shows 0 until the
                  fourth `ts_clk` edge after the pin is released, which
                  shows 1. Hits already stored are sent. A Gray
                  count caught while the counter resets can move `time_now`
                  on by more than one wrap, never backward.
`s_axil_aresetn`  Clears the AXI4-Lite interface, ends any transfer in progress
                  without a response, and holds `s_axil_awready`,
                  `s_axil_wready` and `s_axil_arready` low. The configuration,
                  the counters and the data path are not touched. A write
                  accepted before the reset takes effect changes its register
                  whole or, when accepted at that edge, not at all; only a
                  valid write or `core_rst_n` changes the configuration.
================  ==============================================================

A reset counts as released at the edge given above (the third `core_clk`
edge after the pin is deasserted for `core_rst_n`, the second `core_clk`
edge for `s_axil_aresetn` and the second `ts_clk` edge for `ts_rst_n`),
when the synchronizer releases the logic. From the cycle after that edge every port accepts transfers again: a column word is
taken and gets its token by the handshake, an AXI4-Lite address is accepted,
and a frame at the output is transferred.

Hit packets and frames
----------------------

The merge sends 48-bit packets:

======  ===========================================
Bits    Field
======  ===========================================
47:46   kind: 01 hit, 10 time marker, 00 filler
45:40   double column, 0 to 63 (16p + partition column)
39:32   pixel address
31:10   arrival time, 22 bits
9:0     TOT
======  ===========================================

The arrival time of a hit packet is the bin time that the merge takes from
`sort_done` and the sorter word, with bits [k-1:0] from the sorter word.

A time marker has kind 10, arrival time = a multiple of 1024 ticks, and zeros
elsewhere. It is sent once the merge has passed every hit before that time
and before any hit at or after it. When the merge passes several boundaries
at once, for example after a time-stamp reset, one marker is sent for each
of them, in order, one a cycle, ahead of any later hit. The merge never
steps through empty bins: it moves straight to the oldest time that any
partition can still send. That time follows each partition's `sort_done`,
which passes a stretch of empty closed bins in one step (see "Read order
and flow control"). The first marker after a core reset is for the first
multiple of 1,024 ticks after the oldest partition's `sort_done` once all
four are non-zero. A start exactly on a multiple gets no marker for it.

Packets are packed back to back into 64-bit frames, most significant bit
first: four packets fill three frames. When no packet has come for 8 cycles
and a frame is partly filled, the packer completes it with zeros. A packet
whose kind is 00 is filler: the receiver skips to the next frame, where
packets start again at bit 63.

Merge order
~~~~~~~~~~~

The merge sends the four partitions' hits in bin order. Words of one bin
from several partitions come in a free order, and the words of one partition
keep their partition order. While partitions have taken different bin widths
after a `cfg_bin_shift` write, order holds for the wider bin.

Frame output
------------

`frame_valid` and `frame_data` form a valid/ready interface. A frame is
transferred in a cycle with `frame_valid` and `frame_ready` both high.
`frame_valid` stays high and `frame_data` unchanged until the transfer. The
frame FIFO holds 512 frames. With `frame_ready` low for long, the FIFO fills,
the merge stops, the receivers stop returning credits, the sorters stop
reading and the bins fill: new hits are then dropped as early or full and
counted. No hit that was accepted is lost.

AXI4-Lite and registers
-----------------------

The slave runs on `axi_clk`, which is `core_clk` gated by `s_axil_aclken`.
The master's inputs are sampled, and the slave's outputs change, only at the
`core_clk` edges that end a cycle with `s_axil_aclken` high. Addresses are
byte addresses of 32-bit registers; bits [1:0] are ignored.

The slave handles one write and one read at a time. It raises
`s_axil_awready` and `s_axil_wready` at the AXI clock edge that first
samples both valids high with no write response pending, accepts the write
at the next AXI edge and raises `s_axil_bvalid` at that edge. Reads go the
same way with `s_axil_arready` and `s_axil_rvalid`. Responses are OKAY (00), and SLVERR (10) for an address
that holds no register; a write there changes nothing and a read returns 0.
`s_axil_wstrb` selects bytes of a writable register.

Register map:

=======  =================  ====  ============  ==========================================
Offset   Name               Type  Reset         Fields
=======  =================  ====  ============  ==========================================
0x000    `ID`               RO    0x7A2E_0100   identification and version
0x004    `CTRL`             RW    0x0000_0104   [4:0] window, [10:8] bin shift. Other
                                                bits read 0 and ignore writes.
0x008    `COL_ENABLE_LO`    RW    0xFFFF_FFFF   enables of columns 0 to 31
0x00C    `COL_ENABLE_HI`    RW    0xFFFF_FFFF   enables of columns 32 to 63
0x010    `STATUS`           RO    0x0000_0002   [0] time valid, [1] frame FIFO
                                                empty, [2] frame FIFO full
0x014    `TIME_NOW`         RO    0             [21:0] `time_now`
0x018    `FIFO_LEVEL`       RO    0             [9:0] frames written into the FIFO
                                                and not yet transferred, the frame
                                                on `frame_data` included
0x040    `ACCEPT0`..3       WC    0             hits stored, partition 0 to 3
                                                (0x040, 0x044, 0x048, 0x04C)
0x050    `LATE0`..3         WC    0             hits dropped as late
0x060    `EARLY0`..3        WC    0             hits dropped as early
0x070    `FULL0`..3         WC    0             hits dropped as full
0x080    `PACKETS`          WC    0             hit packets sent to the packer
0x084    `MARKERS`          WC    0             time markers sent
0x088    `FRAMES`           WC    0             frames transferred at the output
=======  =================  ====  ============  ==========================================

The configuration registers (`CTRL`, `COL_ENABLE_*`) and all counters are
`core_clk` registers that only `core_rst_n` resets. `FRAMES` counts a
transfer at the edge that makes it, `PACKETS` and `MARKERS` a packet at the
edge that passes it to the packer, and the partition counters each event
pulse a few cycles after the partition shows it. The counters are 32 bits
and wrap. A write of any value to a counter (type WC) clears it, whatever
`s_axil_wstrb` holds.

A write to `COL_ENABLE_*` governs the EOCs from the second `core_clk` edge
after its accepting edge, so a word that waits on a column that the write
enables gets its token in the third cycle after that edge. A frame written
into an empty FIFO counts in `FIFO_LEVEL` 4 cycles before `frame_valid`
shows it, and `STATUS` bits 1 and 2 follow the same count.

Requests that meet on one register:

- A read and a write accepted in the same AXI cycle to one register: the read
  returns the value from before the write.
- A counter read while it counts: the read returns the value at the edge that
  accepts the read address; an event at that edge is counted after it.
- A counter clear and an event at its accepting edge: the counter reads 1
  afterwards, so a read and a clear accepted together lose no event. The
  clear takes effect at the `core_clk` edge after the accepting edge, and an
  event at that edge is counted after it as well.
- A `CTRL` write while a partition holds hits: the value reads back at once,
  and each partition takes it when it next holds no hit.
- A column word and its token in the same cycle: see the handshake above.
- Words of one bin from several partitions: order free, see the merge.

Scan
----

`scan_mode` high holds every clock gate open. It must be low in functional
operation: with it high, registers whose enable synthesis has turned into a
clock gate load in every cycle, so the function is defined only for the
scan shift. In shift mode (`scan_en` high)
`core_clk` and `ts_clk` run at 20 MHz, and each chain shifts one bit a cycle
from `scan_in` to `scan_out`. Each chain holds at most 500 flops of one
clock. The reset synchronizers are not in the chains, so clock at least three
`core_clk` and two `ts_clk` edges with every reset pin released before the
first bit is loaded; until then the synchronizers may hold the chains in
reset. In the RTL the scan outputs are tied low; the chains are stitched
after placement.
