Release 1.3 runs
================

Release 1.3 measures the block's power on its extracted layouts and lowers
it (the design review, findings 41 to 46; release 1.3's power record). The
sorter's look-ahead has a clock gate of its own, the partition's spare
flops sit behind a spare clock gate held shut, the top's clock tree stage
brings its spare flops to their registers' clock, and the top's global
routing keeps less reserve on Metal2 and Metal3. The release also mends the
sorter's drain look-ahead across the ring's end. This record gives the
sign-off runs of the candidate, commit 7bc3b65, whose top failed one item,
the ECO trials on the candidate's layouts, the layouts of the look-ahead
mend, and the sign-off of the release, commit 9ec5ec7.

Sign-off of the candidate
-------------------------

`make signoff SIGNOFF_ARGS=--record` ran once from a fresh clone at commit
7bc3b65 with an empty `build/`, and the commit did not move during the run.
It ended with exit 2 after 77 minutes (20:25 to 21:42), when the top's
sign-off failed. The partition (R26) passed with 29 checks and wrote its
figures to runs/signoff.csv. The top (T37) passed 28 checks and failed one
item of 22 in its clocks check:

::

    FAIL  clocks       21 of 22 items passed
            fail port_skew/shift/slow_1p08V_125C/core_clk: 1.687 ns (at most 1.5),
            u_frame_fifo.level[3]$_DFFE_PN0P_/CLK at 1.336, mean 3.023; 1 of 87
            port registers over

In the shift mode the scan ports' registers are the chains' ends. Chain 7
ended on `u_frame_fifo.level[3]`, a register behind the frame path's gate,
which hangs on the clock port, so its clock arrives 1.7 ns before the port
registers' mean; release 1.2's chain 7 had ended on `u_frame_fifo.buffer[3]`,
whose clock the frame port registers' delay cells bring to the mean. The
stitching is by place, so the layout changes of this release moved the
chain's last flop. `make signoff` stopped there, so flat and pin timing and
the project's checks ran afterwards in the same clone and build, at the
same commit (below). runs/signoff.csv kept release 1.2's figures, since the
top's were written by a run that failed.

=============================  ============  ============
Figure                         R26           T37
=============================  ============  ============
setup, slow (ns)               +0.937        +0.072
hold, every corner (ns)        +0.079        +0.047 (shift
                                             mode; +0.095
                                             functional)
power (mW)                     19.55         104.14
static IR drop                 0.076%        0.122%
port-register skew, worst      0.076 ns      1.687 ns (shift,
                                             limit 1.5)
mutants caught                 30 of 30,     28 of 30,
                               20 of 20      18 of 20
=============================  ============  ============

The same layouts were built a second time in a clone of their own for the
power work (W14) and the ECO trials; both builds gave the same DEF files
and netlists, byte for byte. A first `make signoff` of the same commit, in
another clone, passed the partition and then stopped before the top's run,
because an ECO trial's sign-off ran on the machine and the top's make rule
waits for no other whole sign-off; it was started again in a fresh clone.

After the stop, the rest of `make signoff` ran in the same clone and build,
at the same commit. Flat timing passed in both modes (functional: setup
+0.072 ns at the slow corner, from `u_rx3.done_latest[12]` to the merge's
`packet[26]`; hold +0.078 ns at the fast corner). Pin timing compared the
partition's models with flat timing at its 3,556 timed pins: views minus
flat from -0.053 to +0.001 ns for slow setup and from -0.007 to +0.031 ns
for fast hold. The project's checks passed: scan shift through all 10
partition chains and 52 top chains, the four-state runs, 99.8%, 98.5% and
99.5% of flops behind gates (synthesized and placed), port-register and
spare-flop skew at both levels and corners, the layout targets, the spare
cells and the floorplan (52.3%). `make check-power` stopped on the
synthesized netlists, whose inferred gates keep names such as
`clockgate$_1` that its class tables did not read; commit 8cb05ee reads
them. Its routed measurement of the same layouts is W14, from the second
build.

The fix, commit 0e88bc6, moves every frame path flop off a chain's end.
Built from a copy of the candidate's build, the top's layout changed from
the scan stage on: chain 7 now ends on `u_rx2.head[4]`. Global routing
left no edge at the reserve, and sign-off's timing group on that layout
(run T41, its own `--out`) passed all 8 checks, the clocks check with all
22 items: port skew 0.292 ns in the shift mode, setup +0.643 ns, hold
+0.051 ns.

ECO trials
----------

Each trial ran the ECO stage on the candidate's routed layout, then its
own sign-off configuration, with the frozen exceptions taken again from the
stage's eco.tsv and rerouted.txt. The partition's trials compared their
figures with those that the candidate's partition run wrote to
runs/signoff.csv.

=========================  ========================================  ==============================  ======================
Trial                      Change                                    Sign-off                        Frozen figures
=========================  ========================================  ==============================  ======================
partition, hold buffer     spare `buf_2` ahead of                    SIGNOFF PASS, 31 checks         cells_resized=0,
(R28)                      `u_sorter.bin_count[163]` scan input,                                     nets_rerouted=4 (a
                           the least fast-corner hold (+0.079 to                                     clock leaf beside the
                           +0.181 ns at the pin)                                                     buffer moved)
partition, register copy   EOC 7's `fill[0]` copied onto             30 of 31 checks pass: equiv     cells_resized=0,
(R29)                      `spare_arbiter_sdfrbpq_0`, which drives   against the released netlist,   nets_rerouted=8
                           `_12182_`; the spare clock gate opened    rtl against the RTL, bench;
                           by `spare_eoc8_inv_1`                     the record fails on power,
                                                                     19.959 against 19.549 mW
                                                                     (within 0.391), as all 42
                                                                     spare flops are clocked again
top, hold buffer (T39)     spare `buf_2` ahead of                    not run, since the candidate's  --                    
                           `u_regs.cfg_col_enable[7]` (+0.087 to     top fails its clocks check
                           +0.282 ns at the pin)
top, ID register (T40)     the ID's bit 8 moved to bit 9 through     17 checks pass, equiv against   cells_resized=0,
                           four spares of the registers' group,      the resynthesized netlist,      nets_rerouted=10
                           against the RTL with                      frozen, slack and drc among
                           eco/id_change.patch resynthesized         them; clocks fails on T37's
                                                                     item, and lvs could not judge
                                                                     the partition, whose own run
                                                                     was not in that build
=========================  ========================================  ==============================  ======================

The register copy is the first trial that uses a spare flop. Its first
version joined the copy's reset to the register's own reset leaf, which
drove 8 pins already, and sign-off's electrical check failed it on fanout 9
in every mode and corner. The ECO stage now stops on any touched net over
the Liberty's fanout limit before it routes (`stop_fanout.eco`), and the
trial takes its reset from a leaf that drives 3. `make eco-stops` saw all
four of the partition's stop changes and the top's one stop.

The sorter's mend and the counter change
----------------------------------------

Two RTL faults were reported against the interface: a counter clear lost
the event of its accepting edge, and the sorter's drain look-ahead landed
one bin short when its target lay across the ring's end at an odd entry
with k = 0. Commit f581089 mended both. The look-ahead's third stage had
cleared bit 0 of the target in the turn case; it now keeps the same-turn
value there, as every other bit below the turn field did. The counters
held each edge's events while a write could be accepted and loaded the
accepting edge's event with the clear's own.

The counter change was withdrawn (e0137be). The locked top testbench fails
with it, in its regs run:

::

    top bench: test=regs              FAIL    0.42 s
        BENCH ERROR cycle 14882: read of FRAMES accepted at cycle 14880: 00000008,
        expected 00000007, with a frame transferred at the cycle before

The bench models a clear accepted at edge X with a frame transferred at X
as leaving 0, so it requires the accepting edge's event to be dropped. The
interface now states that behaviour. `tests/counter_clear_tb.sv` checks the
reported rule instead (a read plus the count after a clear add up to every
event): it passed all five runs with the change and fails all five on the
design (`make bench-counter-clear`), so it stays out of sign-off and CI as a
listed miss.

`tests/sorter_turn_tb.sv` is an extra bench of the partition's sign-off
configuration. On the RTL before the mend its runs turn_case and shift0
fail (59 misses in shift0, each a jump across entry 63 to an odd entry with
`sort_valid` low for one cycle, and none in the 72 jumps within the ring);
with the mend all four runs pass.

Layout of the mends
~~~~~~~~~~~~~~~~~~~

The partition's layout with the look-ahead mend routed as before. The top's
layout of f581089 stopped at global routing after the tree (T42) on four
gcell edges, all in the columns of the TopMetal1 pair at x = 3,036.8 um in
the merge rows, where the merge's inputs from the west cross the pair's
stacks down to the rails:

::

    violation type: Horizontal congestion
        comment: capacity:25 usage:24 congestion:1
        bbox = (3031.2000, 309.6000) - (3038.4000, 316.8000) on Layer -

======  =====================================================  ====================================
Run     Try, on T42's placement unless named                   Global routing
======  =====================================================  ====================================
T42     as the flow stands                                     4 edges on Metal5 after the tree
--      200 rounds of the router                               the same 4 edges
T43     no reserve on Metal5                                   2 edges on Metal3, same column
T44     routability-driven placement                           none after the tree, 1 edge after
                                                               the repairs, same column; the tree
                                                               put the frame port registers up
                                                               to 0.670 ns from the mean
T45     the stacks of every second pair out of the merge       none; sign-off's grid, slack,
        rows at routing (1,152 shapes under 9 pairs)           electrical, routing, clocks and ir
                                                               checks passed (+0.349 ns setup,
                                                               +0.086 ns hold, IR drop 0.299%)
T46     the design without the counter change (e0137be),       none; +0.45 ns and +0.09 ns at the
        with T45's stacks out                                  stage's end
T47     the design without the counter change, the flow as     none; sign-off's slack, electrical,
        it stands                                              routing and clocks checks passed
                                                               (+0.241 ns setup, +0.058 ns hold)
======  =====================================================  ====================================

With the counter change withdrawn the top routes on the flow as it stands
(T47), so the stack thinning of T45 (d4f26ff, withdrawn in f74e83d) is not
part of the release: it doubled the top's static IR drop for margin that
this layout does not need.

Sign-off of the release
-----------------------

`make signoff SIGNOFF_ARGS=--record` ran once from a fresh clone at commit
9ec5ec7 with an empty `build/`, and the commit did not move during the run.
It ended with exit 0 after 83 minutes (05:37 to 07:00). The partition (R30)
and the top (T48) gave SIGNOFF PASS and wrote their figures to
runs/signoff.csv (commit e703787). Both levels' final DEF files equal
T47's byte for byte, since the commits between change only tests, scripts
that the flow does not run and documents.

=============================  ============  ============
Figure                         R30           T48
=============================  ============  ============
checks passed                  29            30
setup, slow (ns)               +1.108        +0.241
hold, every corner (ns)        +0.071        +0.058 (shift
                                             mode; +0.081
                                             functional)
power (mW)                     19.28         102.72
static IR drop                 0.089%        0.110%
port-register skew, worst      0.100 ns      0.445 ns (shift,
                                             limit 1.5)
mutants caught                 30 of 30,     28 of 30,
                               20 of 20      18 of 20
branches covered               182 of 183    396 of 398
=============================  ============  ============

::

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarazed_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's coverage check lists one branch not reached, the turn
case's arm of the look-ahead target's bit 0 (`rtl/bin_sorter.sv`, line
434): bit 0 lies below the turn field at every k, so that arm is never
taken, and synthesis removes it. The mend wrote bit 0 in the same form as
the other bits.

Flat timing passed in both modes (functional: setup +0.241 ns from
`u_rx0.head_valid` to the merge's `packet[26]`, hold +0.059 ns at the fast
corner; shift: hold +0.052 ns to `scan_out[5]`). Pin timing compared the
partition's models with flat timing at its 3,556 timed pins: views minus
flat from -0.066 to +0.001 ns for slow setup and from -0.007 to +0.041 ns
for fast hold. The project's checks passed: scan shift through all 10
partition chains and 52 top chains, the four-state runs, 99.8%, 98.5% and
99.5% of flops behind gates (synthesized and placed), port-register and
spare-flop skew at both levels and corners, the layout targets, the spare
cells, the floorplan (52.3%), and the block's power on the synthesized
netlists (11.2%) and on the routed ones with extracted wires (W15):

::

    power: block at the typical corner: workload 60.562 mW, idle 5.299 mW; idle leakage at the slow corner 0.144 mW
    power: PASS idle standard-cell power is 10.9% of the workload's, at most 15% (routed netlists, wires extracted)

In the same clone and build, after the run, `make handoff
HANDOFF_RUN=T48` wrote the 29 hand-off files (534.6 MB) with a manifest that
names both sign-off runs as passed on the same DEF and GDS files, and `make
handoff-timing` read them in OpenROAD:

::

    handoff-timing: eoc_partition slow setup +1.108 ns at u_sorter.bank1_data[15]$_DFFE_PP_/D
    handoff-timing: eoc_partition fast hold +0.053 ns at clockgate$_403/GATE
    handoff-timing: tarazed_eoc slow setup +0.241 ns at u_merge.packet[26]$_DFFE_PP_/D
    handoff-timing: tarazed_eoc fast hold +0.081 ns at u_packer.frame_data[10]$_DFFE_PP_/SCD

The partition's fast hold reads 0.018 ns worse on the hand-off files than
in R30, at the same endpoint from the input `col_valid[1]`; the hand-off
SDC counts that input's budget from a register that it names, sign-off
from its own choice near the clock's mean.

Then `make release` ran the release bars of both levels on the same
layouts, 07:02 to 07:46: SIGNOFF PASS for the partition (R31, 30 checks)
and the top (T49, 31 checks), with the same figures as R30 and T48.

::

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarazed_eoc: 31 passed; not applicable: frozen, rebuilt, faults

`make drc-extra-top` ran the kit's extra DRC rules on T48's GDS alone in
the same clone, beside the release runs (T50, 06:59 to 08:10): the drc
check passed 3 of 3 items, 862 rules, 0 markers.


What was not run
----------------

- The top's hold-buffer trial ran its ECO stage on the candidate (T39:
  spare `buf_2` ahead of `u_regs.cfg_col_enable[7]`, three nets rerouted)
  but not its sign-off, since the candidate's top failed its clocks check.
- None of the ECO trials was repeated on the release's layouts. Their
  changes and frozen exceptions name the candidate's cells and nets, and
  they run at commit 06a9ca5, whose partition layout is the candidate's.
- The kit's extra DRC rules were not run on the candidate's top GDS, nor
  were `make release` and `make handoff`.
- Commit 0e88bc6's stitching was checked on its own layout with sign-off's
  timing group only (T41), and then in the release's whole sign-off (T48).
- The counter change of f581089 was laid out (T42 to T45) but never signed
  off whole; `tests/counter_clear_tb.sv` stays out of sign-off and CI.
- The second read-order case found while the sorter bench was written (a
  bin entered by a single step and left within 3 cycles, after which the
  drain pointer passes empty closed bins one a cycle) has no test.
