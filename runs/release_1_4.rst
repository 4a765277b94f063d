Release 1.4 runs
================

Release 1.4 mends the rate counters' clear, so that a read and a clear
accepted together lose no event, and lays the top out again for it. The
partition's RTL, constraints and flow are release 1.3's, and so is its
layout. This record gives the counter mend's benches, the top's layouts
(T51 to T54, T56, T58 and T62), the clean sign-offs of commits 8f14710,
775a5ad and 3912237, each of which failed one item, and the clean sign-off
of commit 54b82da (R36 and T63), which passed and is release 1.4, with its
release bars (R37 and T65), the kit's extra DRC rules on its top (T64) and
its hand-off. Run T60 was not used.

The counter clear
-----------------

The register block applies a write at the `core_clk` edge after the edge
that accepts it. A clear loaded only the event of its own edge, so the
event counted at the accepting edge was lost, and a read accepted at that
edge does not return it either. Release 1.3's interface stated the loss,
because the locked top testbench's `regs` run modelled a clear accepted at
edge X with a frame transferred at X as leaving `FRAMES` at 0. The lock's
testbench now restarts the expected count at 0 on a clear, so that the
transfer at X counts after it (one changed line, copied unchanged;
`signoff lock` passes 10 of 10 files).

The mend is the change of f581089, withdrawn in e0137be while the locked
testbench required the loss: the counters hold each edge's events while
the register block can accept a write (`write_ready`, behind a clock gate
of their own), and a clear loads that held event plus its own edge's
event, for all 19 counters.

=======================================  ==================  ==================
Bench                                    RTL of release 1.3  RTL of release 1.4
=======================================  ==================  ==================
locked top testbench, `regs`             fail (4 reads)      pass
locked top testbench, all 16 runs        --                  16 of 16 (sign-off
                                                             bench)
`counter_clear_tb`, `edge`               fail                pass
`counter_clear_tb`, `traffic` seeds 1-4  4 of 4 fail         4 of 4 pass
`sorter_turn_tb`, four runs              --                  4 of 4 pass
=======================================  ==================  ==================

On release 1.3's RTL (commit 1e4e1e3, with the lock's testbench copied in)
the `regs` run failed on four reads of `FRAMES`, and the `edge` run of
`counter_clear_tb` failed each clear that met a frame at its accepting
edge:

::

    BENCH ERROR cycle 14882: read of FRAMES accepted at cycle 14880: 00000007, expected 00000008, with a frame transferred at the cycle before
    BENCH ERROR cycle 126: FRAMES read at edge 125: 0, expected 1 (cleared at edge 119, frame transfers at edges 118/119/120: 0/1/0)

The traffic runs read `FRAMES` one short after such clears, and twice
`MARKERS` below the count already transferred. `tests/counter_clear_tb.sv`
is an extra bench of the top's sign-off configuration, so sign-off's bench,
coverage and mutants checks and CI's extra-benches step run it. With it the
top's bench-level checks at commit 5811d97 (`signoff run
signoff/tarazed_eoc.toml --only lock,design,bench,coverage,mutants`) gave
lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 3 of 3 (lines
100.0%, branches 99.5%) and mutants 2 of 2, with the same four survivors as
release 1.3 (0, 24, 91 and 95).

The top's layouts
-----------------

The layout of commit 5811d97 stopped at global routing after the tree on
the same 4 gcell edges on Metal5 as T42, all in the columns of the
TopMetal1 pair at x = 3,036.8 um in the merge rows (T51):

::

    violation type: Horizontal congestion
        srcs: net:_01773_ net:_01820_ ... net:u_rx1.head\[0\] net:u_rx1.head\[3\] ...
        comment: capacity:25 usage:24 congestion:1
        bbox = (3031.2000, 309.6000) - (3038.4000, 316.8000) on Layer -

The nets on those edges are the merge's own logic, repair buffers and the
western receivers' head buses. The cells under them are the merge's
comparison of the four heads, which gathers at the fence's centre where
the four head buses meet. The rows' fill in 28.8 um columns of the merge
fence (cell area over the rows' area, y = 300 to 393 um):

==========================  ==============  ==============  ==============
Columns from x (um)         T51, placed     T51, tree       T54, tree
==========================  ==============  ==============  ==============
2,959 to 3,017              64%             71 to 74%       45 to 48%
3,017 to 3,132              59 to 71%       87 to 92%       44 to 58%
3,132 to 3,218              62 to 69%       82 to 86%       44 to 53%
whole fence, highest        71%             92%             60%
==========================  ==============  ==============  ==============

Between placement and the tree stage's end, 570 new cells (5,478 um2) from
the setup repair's rebuilt cones of logic went into the stretch from x =
3,010 to 3,190 um alone, against 304 cells that left it. The pair's stacks
down to the Metal1 rails take Metal3 and Metal5 tracks in the same columns.

=====  ====================================================  ================================
Run    Try                                                   Result
=====  ====================================================  ================================
T51    the flow as it stood, at 5811d97                      4 edges at the reserve after the
                                                             tree, as T42
T52    a blockage with a density cap of 50% over the merge   stopped at legalizing in
       fence, from the floorplan on                          placement (DPL-0036): the
                                                             legalizer takes the cap as a
                                                             hard blockage, and the fence's
                                                             cells found no room
T53    the cap during global placement only, removed         merge rows 25 to 55% placed;
       before legalizing                                     stopped in the tree stage: rx1's
                                                             two spare flops 0.086 ns after
                                                             their registers' 2.680 to 2.832
                                                             ns, and no net of the unit's
                                                             tree within 200 um brought them
                                                             in
T54    T53, with every net within reach tried and a late     no edge at the reserve after the
       spare flop moved to the latest early net and          tree or after the repairs; 0 DRC;
       delayed                                               +0.355 ns setup, +0.091 ns hold
                                                             (fast)
=====  ====================================================  ================================

In T53 the nearest ten nets of rx1's tree gave the spare flops 2.29 to
2.99 ns, none in range; the stage tried only those ten and delayed early
spare flops only. In T54 both moved to `clknet_leaf_15__00467_` at
2.57 ns and one `buf_2` each brought them to 2.70 ns; rx2's two moved to a
net 187 and 198 um away. The power grid is release 1.3's, so the merge
rows keep every pair's stacks. Commit 8f14710 holds T54's flow with its
comments reworded only, and its clean build laid out the same top.

Sign-off of 8f14710
-------------------

`make signoff SIGNOFF_ARGS=--record` ran from a fresh clone at commit
8f14710 with an empty `build/` (20:16 to 21:27). The partition passed (R32,
29 checks, every figure equal to R30's, since its layout is the same). The
top (T55) failed two items of 22 in its clocks check, and `make signoff`
stopped there:

::

    FAIL  clocks       20 of 22 items passed
            fail slew/func/typ_1p20V_25C: 215.94 ps (at most 150), spare_rx2_sdfrbpq_1/CLK; 2 of 5020 pins over
            fail slew/shift/typ_1p20V_25C: 215.94 ps (at most 150), spare_rx2_sdfrbpq_1/CLK; 2 of 5020 pins over

Trying every net within reach had moved rx2's two spare flops onto
`clknet_4_0__f__00468_`, a net of the tree's upper levels 187 and 198 um
away; the tree stage's own estimate read 0.46 ns of slew at their clock
pins at the slow corner, against 0.04 to 0.10 ns at the other spare flops.
The stage now passes over a net that gives a spare flop's clock pin more
than 0.15 ns of slew on that estimate (commit 775a5ad). On T54's placement
rx2's spare flops then moved to `clknet_leaf_17__00468_` at 2.64 ns and one
`buf_2` each brought them to 2.77 ns, in their registers' 2.751 to 2.970 ns,
and the routed stage ended at +0.662 ns setup and +0.091 ns hold (fast),
with no gcell edge at the reserve and no DRC violation (T56).

Sign-off of 775a5ad
-------------------

`make signoff SIGNOFF_ARGS=--record` ran from a fresh clone at commit
775a5ad with an empty `build/` (21:26 to 23:02). The partition (R33, 29
checks) and the top (T57, 30 checks) gave SIGNOFF PASS, flat and pin timing
passed, and every project check passed but one item of `make check-skew`,
so `make signoff` ended with exit 2:

::

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarazed_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record
    skew: FAIL spare_fifo0_sdfrbpq_1 at 1.722 ns, outside 1.251 to 1.692 ns of the 51 registers it serves

T57's figures: setup +0.663 ns (slow), hold +0.067 ns (fast, shift mode;
+0.091 ns functional), 103.70 mW, static IR drop 0.174%, the shift mode's
core_clk port skew 1.458 ns (limit 1.5) at `path_open`, the end of chain 7.
Its `make check-power` (W16) read 5.665 mW at idle and 61.602 mW at the
workload, 11.4%.

The tree stage had left spare_fifo0_sdfrbpq_1 where it stood, at 1.596 ns
for registers up to 1.546 ns, because that lay within the check's 50 ps
margin; the routes took it to 1.722 ns. The stage now moves every spare
flop outside its registers' range itself and leaves the margin to routing
(commit 3912237). On T54's placement fifo0's second spare flop then moved
to `clknet_leaf_37__00462_`, 149 um away, at 1.524 ns, and no other spare
flop changed; the routed stage ended at +0.500 ns setup and +0.089 ns hold
(fast), and `make check-skew` passed at both corners (T58).

Sign-off of 3912237
-------------------

`make signoff SIGNOFF_ARGS=--record` ran from a fresh clone at commit
3912237 with an empty `build/`, from 23:10, and the commit did not move
during the run. The partition passed (R34, 29 checks, R30's figures). The
top (T59) failed one item of 22 in its clocks check, so `make signoff`
stopped before flat timing, pin timing and the project's checks. The top's
final DEF equals T58's byte for byte.

::

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  clocks       21 of 22 items passed
            fail port_skew/shift/slow_1p08V_125C/core_clk: 1.5329 ns (at most 1.5), path_open$_DFF_PN0_/CLK at 4.126, mean 2.593; 1 of 90 port registers over

=============================  ============  ============
Figure                         R34           T59
=============================  ============  ============
checks passed                  29 of 29      29 of 30
setup, slow corner (ns)        +1.108        +0.501
hold, every corner (ns)        +0.071        +0.061 (shift
                                             mode; +0.089
                                             functional)
power (mW)                     19.28         103.76
static IR drop                 0.089%        0.126%
port-register skew, shift      0.100 ns      1.533 ns
mode (limit 1.5)
mutants caught                 30 of 30,     28 of 30,
                               20 of 20      18 of 20
branches covered               182 of 183    398 of 400
=============================  ============  ============

The top's bench passed 16 of 16 runs with `counter_clear_tb`'s five and
delivered 114.93 Mhit/s at the workload and the overload. Its coverage
check lists two branches not reached: `rtl/axil_regs.sv`, line 153 (an
else arm), and the turn case's arm of the look-ahead target's bit 0
(`rtl/bin_sorter.sv`, line 434).

In the shift mode the scan ports' registers are the chains' ends, and
chain 7 ends on `path_open`. In T57 it sat at 4.020 ns against a mean of
2.563 ns (1.458 ns); moving spare_fifo0_sdfrbpq_1 in the tree stage moved
the mean to 2.593 ns and `path_open` to 4.126 ns. The chains are stitched
by place before the merge rows' cap takes effect, so their ends are T51's;
release 1.3's gave 0.445 ns (T48).

The release bars (the two commands of `make release`) ran on the same
layouts in the same clone: the partition passed (R35, 30 checks, 23:22 to
23:31, beside the top's sign-off), and the top failed the same item (T61,
stopped at 00:30 after that result, before its last checks and verdict).
`make drc-extra-top` was started on the top's GDS beside the sign-off and
stopped after 52 minutes to free the cores; the kit's extra rules did not
run to an end on this top.

Chain ends and the clock ECO
----------------------------

`path_open` is one of the top's two own flops. After the tree, setup repair
had moved it from x = 3,190 um to 3,933 um, 730 um east of its leaf buffer
`clkbuf_leaf_57_core_clk`; the stage's far-pin buffer (`clock_far45268`)
then drove it at the foot of a branch that ran west and back east twice,
at 4.126 ns at sign-off's slow corner (T59), the latest clock pin of the
top. Its output net also reached the scan port's buffer beside the pin, at
x = 3,520 um, which drives `path_open`'s own loads too, since the south
port buffers are inserted on the whole net. The other top flop,
`frame_taken`, had needed the routed ECO's late move in T58 and T59. The
stitching now keeps both off a chain's end (commit c9b89f8), and chain 7
ends on `u_rx3.head[42]`; every other chain keeps its end.

That layout (T62, built from T59's database from the chain stage on, in a
scratch clone with 8 threads) routed with no gcell edge at the reserve and
+0.583 ns setup and +0.096 ns hold (fast) after routing. Its routed ECO
found four frame data flops, `frame_data[48]` to `[51]`, 0.311 ns after the
port registers' mean, over the skew check's 0.3 ns. The ECO hung each on
the net nearest the mean, the output of their clock gate `clockgate$_48`;
the gate, an `slgcp_1`, then drove five loads, and the three flops on its
other leaf came 0.53 ns late. The whole branch was late: the tree stage
had put three delay cells (1.38 ns on the estimate) before the gate to
bring the branch to the mean, and the routes made that 0.26 to 0.31 ns
too much.

=======================================================  ================================
Routed ECO on T62's routed stage                         Result
=======================================================  ================================
each late flop on the net nearest the mean (54b82da's    core_clk 0.530 ns: skew check
parent)                                                  FAIL (limit 0.3)
each move judged on every port flop, least worst         no move taken: each one flop
excess                                                   moved made the three others
                                                         later
the same, late flops still to come left out              three flops moved, 0.315 ns:
                                                         FAIL
gate's clock pin moved above the tree stage's delay      two delay cells out; 0.209 ns,
cells, move kept by the worst excess                     but +0.006 ns hold at
                                                         `frame_data[50]`, fast
the nearest move that brings the flop within 0.15 ns     one delay cell out
without pushing the others further (54b82da)             (`clock_delay48059`); 0.226 ns
                                                         slow, 0.076 ns fast; +0.076 ns
                                                         hold (fast)
=======================================================  ================================

Sign-off's clocks and timing groups on the last of these (`signoff run
--only clocks,timing`) passed: the shift mode's core_clk port skew 1.081 ns
at `u_frame_fifo.buffer[194]` (limit 1.5), the functional 0.313 ns (limit
0.5), setup +0.587 ns and hold +0.055 ns. A whole sign-off run of the same
layout without `--record` passed every check but the record, which
compared it with release 1.3's figures (cell area, setup slack and wire
length).

Sign-off of 54b82da
-------------------

`make signoff SIGNOFF_ARGS=--record` ran from a fresh clone at commit
54b82da with an empty `build/` (02:27 to 04:09), and the commit did not move
during the run. Both levels passed, and so did flat timing, pin timing and
every project check. The top's final DEF equals T62's byte for byte.

::

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarazed_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat: func fast hold 0.049 ns ok, u_frame_fifo.frame_data[50]$_DFFE_PP_/Q to frame_data[50]
    power: PASS idle standard-cell power is 11.3% of the workload's, at most 15% (routed netlists, wires extracted)
    skew: core_clk    8.695     69      4     2.708     2.934     3.123     0.416     0.226     0.300  PASS

=============================  ============  ============
Figure                         R36           T63
=============================  ============  ============
checks passed                  29 of 29      30 of 30
setup, slow corner (ns)        +1.108        +0.587
hold, every corner (ns)        +0.071        +0.055 (shift
                                             mode; +0.096
                                             functional)
power (mW)                     19.28         103.77
static IR drop                 0.089%        0.147%
port-register skew, shift      0.100 ns      1.081 ns
mode (limit 1.5)
placed cells                   22,187        31,283
mutants caught                 30 of 30,     28 of 30,
                               20 of 20      18 of 20
branches covered               182 of 183    398 of 400
=============================  ============  ============

Flat timing (`make flat-timing-top`) read +0.584 ns setup and +0.259 ns
hold at the slow corner and +0.049 ns hold at the fast corner in both
modes. The pin comparison (`make pin-timing-top`) gave model minus flat
from -0.067 to +0.064 ns at the slow corner and -0.045 to +0.038 ns at the
fast one, the widest on `ts_drop` pins. `make check-power` (W17) read
5.598 mW at idle and 61.674 mW at the workload, 11.3%, and 11.2% on the
synthesized netlists. `make check-skew` passed at both corners at both
levels (top core_clk 0.226 and 0.076 ns, axi_clk 0.178 and 0.069 ns).

The release bars (`make release`) ran on the same layouts in the same
clone (04:12 to 05:04) and passed: the partition with 30 checks (R37) and
the top with 31 (T65). `make handoff HANDOFF_RUN=T63` wrote 29 files (541.4
MB) with its manifest, and `make handoff-timing` read the same worst
slacks as sign-off at the top (+0.587 ns setup, slow; +0.096 ns hold, fast)
and the partition's +1.108 ns setup and +0.053 ns hold.

`make drc-extra-top` ran the kit's extra rules on T62's GDS, whose DEF is
T63's (T64, 02:30 to 04:09, beside the sign-off runs): 862 rules, 0
markers.

Commit 54b82da is release 1.4. runs/signoff.csv holds its figures.

What was not run
----------------

- The ECO trials on release 1.4's layouts: they run at commit 06a9ca5.
- The look-ahead's fallback after a single step into a bin of one to three
  words, which the interface states ("Read order and flow control"), was
  measured in trial cases; no bench checks its cycle counts.
