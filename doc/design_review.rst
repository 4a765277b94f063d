Tarazed-EOC design review
=========================

The plan was reviewed once before any design work, by reading and
arithmetic, in three passes: ordinary operation, limits and mode changes,
and budgets. The review worked from the requirements and the plan alone. It
took concrete cases through the plan step by step, recomputed the plan's
budgets, and kept only faults that it could show with a failing case. Each
of the ten findings below changed the plan, and the Tarazed-EOC
specification and the Tarazed-EOC interface describe the design after these
changes.

A high finding loses or corrupts hits or stops the readout. A medium
finding misses a target or breaks under a change of configuration or mode.
A low finding loses hits in a corner case.

The test or run column names the partition bench run, the top bench run, the
model (Tarazed-EOC models), the script or the CI check that covers the
finding.

.. list-table::
   :header-rows: 1
   :widths: 3 18 32 7 28 22

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Credits lost behind the partition's root clock gate
     - A burst of 10 hits is sent, and the partition gates its clock two
       cycles after it empties. The credits come back 5 or more cycles
       later to a stopped counter. After a few bursts the partition has no
       credits, its drain pointer stops, and the merge blocks all four
       streams.
     - high
     - The enable register, the credit input and counter, the closing and
       drain pointers and `sort_done` run on the free clock. Busy includes
       the read pipeline and the output register.
     - Partition bench: bursts. Top bench: bursts. Both send bursts
       separated by idle gaps longer than the credit loop, many times over,
       and account for every hit.
   * - 2
     - `sort_done` runs ahead of its bin's last word
     - Only partition 0 has a word in bin b. Its drain pointer passes b when
       the read is issued, 3 cycles before the word leaves the output
       register, so the merge leaves b first. A merge that waited for whole
       bins would deadlock on a 16-word bin against 12 credits.
     - high
     - `sort_done` is made at the output register, passes b only after b's
       last word has left it, and travels with `sort_word`. The merge pops
       b's words as they arrive and moves on once every partition shows a
       later bin at its FIFO head or a `sort_done` past b.
     - Model: release and merge. Partition bench: sparse, backpressure. Top
       bench: bursts (sparse single hits in one partition).
   * - 3
     - The 64-bin ring is reused while a closed bin drains
     - With a window of 63, or with `frame_ready` held low, a hit for bin
       b + 64 is written into bin b's rows while they are read. Unread hits
       are overwritten or leave 1.6 us early. The macro has no conflict
       handling.
     - high
     - The early check is taken against the drain pointer (64 or more bins
       past it). The window is 1 to 31 bins.
     - Model: sorter pipeline. Partition bench: backpressure at a window of
       31, with an assertion that the two SRAM ports never hold one address.
       Top bench: backpressure.
   * - 4
     - The discharge-end field is not a 10-bit Gray code
     - A hit that arrives at tick 1030 and ends at 1040 has field 536. A
       10-bit Gray decode reads 1007 and gives TOT 1001 in place of 10. Half
       of all hits are wrong, and a model written from the same plan shares
       the error.
     - high
     - The field is decoded and inverted when count bit 10 is set, with bit
       10 taken from the arrival or the next block. Where both blocks fit,
       the earlier end is taken, and the interface states this alias with
       worked values.
     - Partition bench: tot. Top bench: tot. Both cover every TOT from
       0 to 1023 at each of the 16 block boundaries, against the
       interface's worked values.
   * - 5
     - Arrival times rebuilt from a pointer that misses jumps
     - After `ts_rst_n` alone at count 5,000, `time_now` jumps 11,384 ticks,
       but a 7-bit `sort_done` shows only 120 bins of 1 tick, so every
       later packet is 281.6 us early. The asynchronous reset also changes many Gray
       bits at once. An idle gap with the merge gated has the same effect.
     - high
     - `sort_done` carries the full bin time. `ts_rst_n` is synchronized
       into `core_clk`, `time_now` is held while the synchronized
       `ts_rst_n` is asserted and continues from the next wrap. The merge
       pointer runs on the free clock, and bins close after a core reset
       only once `time_now` is valid.
     - Top bench: resets, each reset alone in mid-traffic, and idle,
       with long idle gaps. Model: release and merge (idle partition
       `sort_done`). Arrival times of later
       hits are checked against the model.
   * - 6
     - A configuration change in mid-traffic remaps bins
     - Raising the window from 4 to 40 accepts a hit behind the drain
       pointer, which then leaves 64 bins late. A change of bin width remaps
       stored hits. An AXI4-Lite reset that cleared the configuration would
       do the same and clear column enables in mid-transfer.
     - medium
     - A partition takes a new window or bin width only while it holds no
       hit. The late check also drops hits for bins behind the drain
       pointer. The core uses `core_clk` copies of the configuration that
       only `core_rst_n` resets.
     - Partition bench: config, edges. Top bench: config, resets (the
       AXI4-Lite reset alone in mid-traffic).
   * - 7
     - Bins of 4 or 8 ticks overflow at one hit per cycle
     - A tick is 2.875 cycles, so an 8-tick bin receives 23 hits for 16
       slots and the sort rate falls to about 80 Mhit/s. At 4 ticks about
       1.5% of hits are lost.
     - medium
     - A bin is 1 or 2 ticks wide.
     - Partition bench: rate, at the 2-tick bin.
   * - 8
     - The top's scan chains cannot hold its flops
     - One chain must hold only `ts_clk` flops, which leaves 1,500 places
       for an estimated 1,700 to 2,250 `core_clk` flops.
     - medium
     - A chain holds at most 500 flops, all of one clock. The first
       synthesis sets the number of chains and the width of the scan
       ports.
     - Scan shift simulation through every chain. Floorplan and scan check
       in CI.
   * - 9
     - The idle power ratio taken on total power
     - About 22 mW of SRAM power at full load and almost none at idle lets a
       design whose idle cell power is 25% of its full-load cell power pass
       a 15% check.
     - medium
     - The ratio is taken on standard-cell power alone, at one corner and
       clock.
     - Idle-power script on the activity of the top bench's workload and
       idle runs.
   * - 10
     - `time_now` lags the matrix's count
     - A hit with a short TOT that drains quickly can carry an arrival count
       ahead of the synchronized `time_now`. It is then taken as one wrap
       old and dropped as late.
     - low
     - A hit less than 64 ticks ahead of `time_now` belongs to the current
       wrap.
     - Partition bench: tot, with arrival counts 1 to 63 ticks ahead of
       `time_now`, also across the wrap of the 14-bit count, and edges.
       Top bench: tot.

Findings of the project's own reviews
-------------------------------------

Later work that changes the architecture gets the same review, and its
findings are listed here, numbered on from the plan's.

.. list-table::
   :header-rows: 1
   :widths: 3 18 32 7 28 22

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - The top's scan ports are too few for its flops
     - The first synthesis of the top gave 4,838 `core_clk`, 87 `axi_clk`
       and 30 `ts_clk` flops. Eight chains of at most 500 flops of one
       clock cannot hold them.
     - medium
     - Twelve chains for the top's own flops (one `ts_clk`, one `axi_clk`,
       ten `core_clk`), so `scan_in` and `scan_out` are 52 bits wide.
     - Floorplan and scan check. Scan shift simulation of the top.
   * - 12
     - Idle power held up by free-running registers
     - With clocks running and no hits, about a thousand registers on
       free clocks (time base copies, pointers, receive pipeline stages)
       and the top's clock gates on the free clock drew 35% of the
       workload's standard-cell power.
     - medium
     - Every free-clock register loads only when its value changes, and the
       receivers' and counters' gates sit behind common gates.
     - Idle-power script, and a cycle-by-cycle comparison of the outputs
       before and after the change over both benches.

Second review of the plan
-------------------------

A second reading of the requirements and the plan, after the first layout,
raised six cases. Each was tried on the design as it stood with a directed
test. Two were faults of the design and were fixed, and four were faults of
the plan that the design had already avoided.

.. list-table::
   :header-rows: 1
   :widths: 3 18 32 7 28 22

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - Every hit with a TOT above 62 ticks is dropped as late
     - A column word holds the discharge end, so it leaves the matrix at
       least TOT ticks after the arrival. With bins of at most 2 ticks and
       31 bins the longest window is 62 ticks, so a hit at tick 1,000 that
       ends at 1,200 reaches a bin that closed near tick 1,064.
     - high
     - `cfg_bin_shift` is 3 bits and k runs from 0 to 7. At k = 6 and 31
       bins the window is 1,984 ticks. The interface gives the sustained
       rate for each k, one hit a cycle up to k = 2.
     - Partition bench: tot (long TOT), edges (every k). Top bench:
       review (long TOT).
   * - 14
     - After 25.6 us of back-pressure a hit takes the time of a bin 1,024
       ticks older
     - With the merge stopped at bin 5,000, an idle partition releases a
       hit at tick 6,024, whose arrival bits [9:0] equal those of bin
       5,000. A merge that took the upper bits from its own bin would
       report 5,000.
     - high
     - Already avoided: each receive FIFO entry holds bits [21:10] of the
       `sort_done` that arrived with its word, and the merge compares and
       reports full 22-bit times.
     - Top bench: review (long back-pressure).
   * - 15
     - The merge can leave bin b while words of b still wait in the receive
       FIFOs
     - Four partitions release three words of bin b in the same cycles,
       and their `sort_done` values pass b while nine words still wait.
       A rule that accepts a `sort_done` past b moves on too early.
     - high
     - Already avoided: the merge takes a partition's head time while its
       receive FIFO holds a word, and otherwise the `sort_done` that came
       through the same stages as the words, one cycle behind the last
       word written.
     - Top bench: review (same-bin burst). Release and merge model.
   * - 16
     - Partitions and merge with different bin widths after a `CTRL`
       write
     - k changes from 1 to 0 while partition 1 keeps k = 1 under steady
       traffic. Its hits at ticks 101 and 100 leave in that order, and a
       merge that keeps a bin pointer finds 100 behind it and stops.
     - high
     - Already avoided: the merge keeps no bin pointer, only a 1,024-tick
       block count for the time markers, and no bin of any width crosses a
       block. It sends any head that is not after another partition's
       limit, so order holds for the wider bin, as the interface states.
     - Top bench: review (bin width change).
   * - 17
     - A hit just after the 14-bit wrap is extended into the old wrap
     - `time_now` ends in 16,383 and a hit carries stamp 1, two ticks
       ahead. Taking the current wrap gives W x 16,384 + 1, 16,382 ticks
       in the past, so the hit is dropped as late.
     - low
     - Already avoided: the EOC adds the 14-bit modular difference to
       `time_now` with carry into bits [21:14]. The interface gives the
       example.
     - Partition bench: tot (arrival across the wrap).
   * - 18
     - An asynchronous reset clears a register that feeds the other reset
       domain part way through a cycle
     - `s_axil_aresetn` falls just before a `core_clk` edge while a write
       is applied. The write toggle clears and the configuration register
       loads an old or mixed value. A clear from `core_rst_n` likewise
       changes the counters and the AXI ready gates while an AXI4-Lite flop
       samples them, on paths that no timing check sees.
     - medium
     - Both resets are synchronized to `core_clk` in both edges, so every
       clear is timed like data. The core reset has a copy of its last
       stage for the ready gates, so the port closes in the cycle the
       registers behind it enter reset. A transfer in the two or three
       cycles before a reset takes effect is accepted as before it: those
       cycles are not blocked, because the logic is not yet in reset.
     - Top bench: review (AXI4-Lite reset during a write), resets. Sign-off
       slack (recovery and removal) and crossings.

Review of the landed design
---------------------------

A review of the first closed layouts raised five cases, numbered on from
the second review's. Each was tried with a test or a run on the design as
it stood.

.. list-table::
   :header-rows: 1
   :widths: 3 18 32 7 28 22

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - Empty closed bins hold back the merge under sustained overload
     - 1.2 hits a cycle on all 64 columns. The four sorters drop hits as
       early over the same stretch of bins. The partition furthest behind
       reaches the stretch last and passes its empty bins one a cycle
       (partition 0 passed 49 bins in 39 cycles, workload seed 2), while
       the other receive FIFOs hold 27 to 39 words of later bins. The merge
       sends nothing until that partition's `sort_done` passes the
       stretch, and the delivered rate falls to 114.08 Mhit/s.
     - medium
     - The sorter finds the first later bin that holds words or is not yet
       closed over the ring, in three registered stages, and D moves to it
       in one step when it leaves an empty or fully read bin. The target
       may be three cycles old because a closed bin never gains a word.
       The look-ahead is off for 8 cycles after a settings change.
       Overload then gives 114.93 to 114.95 Mhit/s at seeds 1 to 9.
     - Top bench: overload (seeds 1 to 3), and the drain pace check at the
       partitions' ports in every run. Partition bench: sparse (empty
       stretch up to a stored bin, and up to C at each of the 64 ring
       entries). Model: sorter pipeline (FAULT_LEAP_PAST_STOP).
   * - 20
     - Metal3 area markers at partition pins in the merged GDS
     - The whole sign-off run of T11 drew three M3.d markers just under
       partition pins, inside the partitions' outline, which its DRC did
       not count.
     - low
     - On the rebuilt layout every Metal1 to Metal3 shape there belongs to
       the partition, and the union on Metal3 passes the rule. The
       partition's abstract blocks Metal1 to Metal4 over its outline. The
       layout targets check now fails on any top shape on Metal1 to Metal3
       inside a partition's outline beyond its pins, and was seen to fail
       on a layout with one such shape.
     - Layout targets check. Whole sign-off of the final top (Top closure
       runs).
   * - 21
     - A port register of the top clocked 0.390 ns before the others
     - The skew check read `frame_taken` 0.390 ns before the mean of the
       `core_clk` port registers at the slow corner, against 0.300 ns.
       The tree stage had balanced it on estimated wires.
     - low
     - A clock ECO stage on the routed layout puts delay cells beside the
       clock pin of each port flop more than 0.15 ns early, by the skew
       check's own figures. The check reads 0.132 ns at slow and
       0.070 ns at fast.
     - Skew check at slow and fast. Top closure runs.
   * - 22
     - Global routing at the reserve in the merge rows
     - Every top run left 1 to 9 gcell edges at or over the reserve, and
       the stop of global routing stood at 20 such edges.
     - low
     - Not fixed. The tightest area sits at x = 3,009 to 3,038 um in every
       run, under a TopMetal1 pair whose stacks reach every rail of the
       merge rows. Without those stacks both global routes ended clean,
       but the grid change that did it moved the placement and the ECO's
       hold repair then broke setup at the frame path's clock gates. The
       stop stays at 20, and detailed routing routes the spot clean.
     - Top closure runs (congestion trials).
   * - 23
     - Four top mutation survivors argued equivalent by reading only
     - Mutants 22, 30, 91 and 95 of the top's mutation check survived
       every bench run, and runs/index.rst argued each equivalent.
     - low
     - 22, 30 and 95 are proved equivalent by the equivalence checker (22
       combinationally, 30 and 95 sequentially from reset). 91 is not:
       at the sorter it differs after `time_now` moves by 2^21 twice during
       a read, which the top's time base rules out, and the proof at the
       top was undecided.
     - Mutant proofs (tools/README.rst), listed under Runs. With the
       sorter's look-ahead the check draws three more survivors in it
       (0, 28, 30), which change a single ring entry's stop term and slow a
       drain by about 3 cycles at most; the partition bench catches them,
       and the top's check passes at 26 of 30. The proofs ran on the RTL
       before the look-ahead and were not run again on the final RTL.

Review of release 1.0
---------------------

Release 1.0 was read as a chip integrator reads a hand-off, from its
records and the log of one clean `make signoff`. Findings 24 to 29, 32
and 33 came from that reading. Findings 30 and 31 came up while the top was
rebuilt on the partition's corrected models (finding 29). Release 1.0.1 holds the
fixes, and its records are in the Release 1.0.1 runs.

.. list-table::
   :header-rows: 1
   :widths: 3 18 32 7 28 22

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - The floorplan check's bar was moved to meet the design
     - The utilization band of the partition's floorplan check was widened
       from 2 to 2.5 points above the 52% target, so that the partition's
       54.4% passed, while the message still printed the bar as 52 +- 2.
     - medium
     - The band is the specification's 2 points again, and the message
       prints it to one decimal. The check fails on the partition as built.
       The miss stands in signoff/pending under
       `floorplan_eoc_partition/utilization` with its figure and cause, and
       CI and `make signoff` pass the check only while that row lists
       exactly the items that fail.
     - Floorplan check in CI and `make signoff`. The row check fails on an
       unlisted miss and on a listed item that passes.
   * - 25
     - Hits reported never delivered under back-pressure
     - With `frame_ready` held low until the frame FIFO filled, a probe of
       the top bench reported 164 of 192 offered hits as never delivered.
     - medium
     - The design drops these hits as early and counts them: the drain
       pointers wait while no credits return, and 64 bins later every new
       hit is early. The bench expected them delivered. A new run offers
       hits whose outcome the drop rules fix, follows each hit to exactly
       one delivery or one counted drop, and compares all 16 partition
       counters with its own counts by cause, with the pointers held and at
       the end.
     - Top bench: stall (tests/cases, "Hit accounting behind a full frame
       FIFO"). Run record: Top bench accounting behind a full frame FIFO.
   * - 26
     - Mutants of the sorter's look-ahead survive the top bench
     - Mutants 0, 28 and 30 (one ring entry's stop term) and 102 (one
       partition's look-ahead off) passed every top run. The scoreboard
       allowed a late drop around the closing pointer, and no run parked a
       drain before a stretch of empty bins.
     - medium
     - The top bench predicts which hits close late from a model of the
       time base, the EOC buffers and the arbiter, and fails on any
       difference. The cases run parks each partition's drain before 40
       empty bins, then holds the frame output to a packet every cycle
       while hits wait, and offers hits that reach the checks as their bin
       closes. 28, 30 and 102 are caught. 0 survives (see Runs).
     - Top bench: cases (parked_drain, closing_edge). Top mutation check.
   * - 27
     - Mutant proofs ran on an earlier RTL, and one was undecided
     - The equivalence proofs of survivors 22/23, 30 and 95 ran on the RTL
       before the look-ahead. The proof of 91 was undecided, and the make
       target could pass a job whose change missed its unit.
     - low
     - The proofs were run again on the current RTL: 23, 95 and the
       always-loaded `sort_done` are proved. 91 is tried on a sorter whose
       time base moves as the top's does and whose clock gate opens as the
       partition's does. The equivalence checker stays undecided on it, so
       an induction over 12 cycles proves that in each cycle where the
       mutant's load differs, the value to be loaded equals the value held.
       On a time base that may move by any step it fails at cycle 11. The
       target now refuses a job whose change misses its unit, and fails on
       any undecided proof.
     - Mutant proofs and their controls (tools/README.rst), `make
       prove-mutants`.
   * - 28
     - Assertions fire before the first reset
     - In a four-state simulation the receive FIFOs' assertions fired in
       the first three cycles, before the top's core reset reached them.
     - low
     - The assertions start at the first reset, as the sorter's do. The
       four-state check gains an RTL stage with the assertions in, which
       failed with eight assertion failures on release 1.0's RTL.
     - Four-state check (RTL stage) in CI and `make signoff`.
   * - 29
     - Partition timing models on nominal capacitance at every corner
     - The partition's slow and fast Liberty models were written on the
       nominal extraction, while its hand-off SPEF and the top's models
       take 1.12 and 0.88 of it. With them the top read a time-stamp drop's
       setup 0.186 ns better at the slow corner than flat timing did.
     - medium
     - Each corner's model is written on that corner's parasitics, from the
       same extraction as the hand-off SPEF. The top is built on the new
       models (findings 30 and 31).
     - `make pin-timing-top`, recorded in the Tarazed-EOC integration
       notes. Whole sign-off of both levels.
   * - 30
     - The skew check timed the routed layout with no wires
     - The skew check extracted the routed layout but never gave the timer
       the result. On the top rebuilt on the new models, the clock ECO,
       which reads its offsets from this check, took `frame_taken` for
       0.92 ns early when it was 0.91 ns late and delayed it further. On
       release 1.0's own top the corrected check reads the AXI port
       registers 0.357 ns from their mean, against 0.348 ns.
     - medium
     - The check writes the corner's SPEF with the corner's capacitance and
       reads it back. Release 1.0's pass of this check did not hold.
     - Skew check, slow and fast, both levels. Clock ECO stage.
   * - 31
     - The top's clock tree swung with its inputs
     - With buf_1 among its cells the tree builder put one in the trunk
       driving 124 fF. On the new models (27 ps more insertion delay in a
       partition) the tree's latest register moved from 3.8 to 5.2 ns, and
       the top missed setup, hold and the port skew limit.
     - medium
     - The tree is built from buf_2 to buf_16.
     - Release 1.0.1 runs (T14 to T18). Whole sign-off of the top.
   * - 32
     - The kit's extra DRC rules never ran on the final top
     - The top's whole run leaves the extra rules out, as sign-off allows
       above 10,000 cells, and they had run only on a top rebuilt from run
       T11.
     - low
     - A configuration that differs from the top's only in leaving the
       extra rules on runs sign-off's drc check alone on the released GDS.
       It ran 862 rules in 47 minutes and drew no marker.
     - `make drc-extra-top`, run T21 (Release 1.0.1 runs).
   * - 33
     - Documents that did not parse
     - A table of the runs index had a header cell one character too wide,
       so the parser rejected the table, and two inline literals of the
       interface document had no end.
     - low
     - Both are mended. A check parses every document of doc/ and runs/
       and the tools' README, and fails on any warning or error. It fails
       on release 1.0's runs index and on the interface document before
       the fix.
     - `make check-docs` in CI.
   * - 34
     - The EOC's new stage 1 reads the input register in the token cycle
     - Release 1.1 drops the stage-1 register and decodes the accepted word
       from `in_data` in the token cycle. A column that changes its word in
       the cycle after the accept, which the interface forbids, gets the
       new word's pixel address and time stamps stored under the old
       word's token, where release 1.0.1 stored the accepted word. Under
       the handshake the outputs are equal.
     - low
     - The interface document now states that the EOC decodes the word
       from its input register in the token cycle and what a changed word
       does. No RTL change.
     - `make prove-eoc-stage`: equal outputs by induction under the
       handshake, and a difference without it. Both benches.
   * - 35
     - Shared tie cells mixed the banks' control pins
     - A trial that shared one tie cell among up to 8 neighbouring tied
       pins of a bank joined `B_WEN`, `B_BIST_EN`, `B_BIST_CLK` and
       address bits of both ports on one net, and `*_DLY` with write-mask
       bits. One defect on such a net would enable the BIST port during a
       read. The router's repair also split the groups again at the tree
       stage.
     - medium
     - Ties stay one a pin, beside the pin. The trial's 2,750 um2 are not
       taken.
     - Runs R10 and R11 (Partition area recovery).
   * - 36
     - The end decode lengthens the token cycle's path
     - The discharge end is decoded in two kept halves of five bits, so
       the path from `in_data` to an entry carries a chain of four XORs and
       then the TOT difference: synthesis's estimate shows -0.44 ns to
       -0.85 ns with the arrival decoded there too.
     - low
     - The placed and routed partition times the path with margin: +0.26
       ns at placement and over +1 ns after the router's repair and at
       sign-off.
     - Runs R13 and R14, and the partition's sign-off.
   * - 37
     - The router's timing disagreed with sign-off's
     - On release 1.1's top the router's last stage read +0.52 ns of setup
       where sign-off read +0.225 ns, and the partition's fast hold read
       +0.057 ns against +0.022 ns. The layout stages timed every corner
       on one set of wire values with 2 ohm vias, and the routed stages
       extracted at nominal capacitance with the router's own extraction,
       2.9% heavier than sign-off's.
     - high
     - Estimates take per-corner wire values fitted to sign-off's
       extraction, each routed stage ends on sign-off's extraction of its
       DEF, one SPEF a corner, and the routed repair works on each
       corner's rules (the layout parasitics document).
     - Runs R17 and T27 (the router against sign-off), and the release's
       runs R24 and T34: every corner within 0.005 ns in the partition and
       0.003 ns at the top, but for the top's fast setup, which the router
       reads 0.042 ns worse than sign-off because its timer derates the
       AXI clock's capture path below the clock gate as early and
       sign-off's as late (runs/router_parasitics.rst).
   * - 38
     - Hold at an SRAM bank's inputs was thin
     - The partition's fast hold was +0.022 ns at
       `u_bank0.u_macro/A_DIN[13]`, and the banks' fast Liberty is
       characterized at -55 C where the cells' is at -40 C. Taking the
       whole change of hold between the banks' typical and fast views as
       temperature bounds the difference over those 15 C at 0.056 ns.
     - high
     - Hold repair gives the SRAMs' clock pins 0.06 ns more hold
       uncertainty at both levels.
     - Least hold at an SRAM input, fast corner: +0.180 ns in the
       partition (`u_bank0.u_macro/B_ADDR[3]`, R24) and +0.145 ns at
       the top (`u_frame_fifo.u_fifo_hi.u_macro/A_DIN[19]`, T34).
   * - 39
     - The integration notes carried release 1.0.1's figures
     - The power and IR table named T20 and R9 (110.65 mW, 11.4% idle,
       0.112% and 0.122%) while release 1.1's runs were R16 and T25, and
       runs/signoff.csv held 100.8 mW for the top. Both are sign-off's
       figure for the whole top with each partition counted at its own
       run's power; the difference is the smaller partition and the
       rebuilt top.
     - medium
     - Every figure in the notes names its run and says what it counts
       (corner, workload, whole block or own cells, SRAMs).
     - The integration notes, on release 1.2's runs R24 and T34.
   * - 40
     - No spare cells, and an ECO stage for timing only
     - After tape-out any change of function would need new base layers,
       because neither level had a free gate, and the top's ECO stage
       could only add delay cells for its clock.
     - high
     - 21 groups of 17 spare cells in a partition and 8 at the top, placed
       by query near the logic a change is likely to touch, inputs tied,
       outputs open, flops on their units' gated clocks and off the scan
       chains (the specification, "Spare cells"). A metal-only ECO stage
       maps new gates onto the nearest free spare and reroutes only the
       touched nets, and stops on a change that would place, move or
       resize a cell.
     - `make check-spares`; runs R18 and T28 (sign-off's logic and layout
       groups with spares); the ECO trials R23, T32 and T33
       (runs/eco_trials.rst).
   * - 41
     - The idle-power figure left out the wires
     - `make check-power` summed the routed netlists' cells at the typical
       corner with no wire capacitance: 4.60 mW at idle against 40.63 mW at
       the workload, 11.3%, where sign-off's standard-cell figures with
       extraction were 15.21 mW a partition and 17.10 mW at the top. What
       stays awake at idle is mostly clock wire, so the figure did not show
       the specification's 15% on the layout.
     - medium
     - The check extracts both routed levels at the typical corner as
       sign-off extracts them, annotates the partition's parasitics on all
       four instances, and fails on a missing file, on a loaded net left
       unannotated and on a pin without activity. It gives the block's
       power by class and clock domain, and the slow-corner leakage.
       Release 1.2 measured 6.070 mW at idle against 62.091 mW, 12.1%.
     - `make check-power`; run W1 and the final layouts' W14 (release
       1.3's power record); with one loaded clock net cut out of the top's
       parasitics it failed.
   * - 42
     - The spare flops cost clock power at the workload
     - With the partition's 42 spare flops on the root gate's net at 21
       places, its sign-off power rose from 18.74 to 19.62 mW, and in the
       block's flat workload run the spares drew 0.90 mW with more in the
       tree that reached them. A spare flop with its clock pin tied, or
       behind a gate with its enable tied, is unclocked for the timer and
       fails the constrained-endpoint checks.
     - medium
     - Each partition's spare flops sit behind a spare clock gate, held
       shut by a flop in reset, which a metal-only change opens by driving
       its enable from a spare inverter (the specification, "Spare
       cells"). The top keeps its spare flops on their unit gates, as
       gating them would save 0.07 mW. Spares at the workload 0.90 to
       0.08 mW.
     - Runs W11 and W14; `make check-spares`; the register-copy trial,
       which opens the gate.
   * - 43
     - The block's workload figure counted each partition four times
     - The block total of sign-off added each partition's own `rate` run,
       one hit a cycle in every partition, so it showed 104.51 mW where
       the top's `workload` run delivers one hit a cycle from all four.
     - low
     - The integration notes give the block's workload power from one flat
       run on the extracted layouts beside sign-off's figures, each saying
       what it counts.
     - Runs W1 and W14; the integration notes, "Power".
   * - 44
     - The in-flight survivor's proof stopped on the look-ahead's gate
     - The proof's property moved the flops behind the sorter's one clock
       gate onto the free clock and refused a second: with `u_look_gate`,
       `scripts/prove_in_flight.sh bounded` stopped with "expected one
       clock gate, found 2", and `make prove-mutants` and its controls
       failed on it.
     - medium
     - The property takes every gate on the free clock, each with its own
       enable.
     - `make prove-mutants` (in-flight survivor proved in 486 s) and `make
       prove-mutants-controls` (every control refused).
   * - 45
     - The in-flight trace no longer elaborated
     - `make trace-in-flight` compiled the sorter without the clock gate's
       wrapper and model, and left its new test enable open.
     - low
     - The trace compiles both and ties the test enable low.
     - `make trace-in-flight` shows the survivor's difference again.
   * - 46
     - Spare clock gates at the top took spare flops off their units'
       clock
     - With one spare gate beside each unit gate, the frame path's spare
       gate was legalized 700 um away, between the FIFO's memories, and
       its spare flops came 2.33 ns after the root against 1.67 to 1.94 ns
       for the FIFO control they serve, at the slow corner. A change that
       registers a FIFO flag there would need 0.27 ns of hold padding and
       lose 0.7 ns of setup. Nothing checked a spare flop's clock.
     - medium
     - The spare gate stands at the median of its groups; the top keeps
       its spare flops on their unit gates, and its tree stage moves those
       that the tree left outside the range onto a nearer net of the unit's
       tree, or delays them by two cells. `make check-skew` holds every
       spare flop's clock between the 5th and 95th percentile of the
       registers its group serves, give or take 50 ps.
     - `make check-skew` at both corners; it failed on a spare flop's
       clock net loaded with 1 pF, and on a layout with the first
       placement.

After these fixes, four mutants of the top's mutation check survive the top
bench. 23 (an address bit of the counter range's lower bound) and 95 (a
receive FIFO's count kept negated) are proved equivalent, so nothing shows
at the ports. 91 (the in-flight term of a sorter's `sort_done` load)
differs only when the time base moves by 2^21 twice within a read, which
the top's time base never does, so no test at the top's ports can show it;
it is proved equivalent on a sorter driven as the top drives it. 0 (the stop term of ring entry 25 in partition
0) can step a drain one bin past the open bin at the closing pointer, so
that a hit for that bin, reaching the sorter's checks in the next cycles,
is dropped as late. That needs the look-ahead's end at entry 25 with the
drain at least 26 bins behind, which no top run sets up. The partition
bench, which steps that end over all 64 entries, catches it.

Findings 34 to 36 come from the review of release 1.1's area recovery,
which read the specification and the change to the EOC unit, the clock
gate groups and the placement, and worked the EOC's reset, clock gate and
handshake cases through it cycle by cycle. It found the gate groups, the
four-state behaviour, scan and the removal of synthesis's buffers sound.

Findings 41 to 43 come from the reading of release 1.2 as an integrator
reads it, and 44 to 46 from the review of release 1.3's clocking changes,
which read the specification, the look-ahead's gate and the spare clock
gates, and worked reset, scan, power-up and mode-change cases through
them. It found no functional fault in either change.

Findings 37 to 40 come from the reading of release 1.1 as an integrator
reads it: the README, the release's run record, the partition's area
record, findings 34 to 36, the integration notes, the pending list, the
EOC unit's change and both layout pictures. No flow was run for that
reading. It found the area recovery sound: the partition placed at 51.8%,
the function unchanged under the column handshake (proved), and no bar
moved.
