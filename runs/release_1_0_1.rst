Release 1.0.1 runs
==================

Release 1.0.1 fixes the findings of the review of release 1.0 (design
review, 24 to 33). The RTL is release 1.0's but for the receive FIFOs'
assertions, which synthesis leaves out: both synthesized netlists are the
same as release 1.0's, byte for byte. The partition's layout is release
1.0's. Its timing models are new, and the top is built again on them from
its clock tree. This record follows the top from the new models to the
layout of the release, then gives the release's own sign-off runs.

Partition models at each corner
-------------------------------

The partition's slow and fast Liberty models were written on the nominal
extraction. They are now written on the corner's own SPEF, 1.12 and 0.88 of
the nominal capacitance, as the hand-off SPEF is. Against release 1.0's
models, clock-to-output is 35 to 106 ps later at the slow corner and 14 to
43 ps earlier at the fast one, and the clock pin's insertion delay is 21 to
30 ps longer at the slow corner. The typical model did not change.

Top on the new models
---------------------

The top's stages from the clock tree on read the partition's models, so
the top was built again from its placement, which did not change. Each run
below was timed by sign-off's slack, electrical and clock items alone.

T14, the flow as it stood, missed setup, hold and the port skew limit::

    setup/func/slow_1p08V_125C: -0.033 ns, 8 endpoints in u_merge
    hold/func/fast_1p32V_m40C: -0.116 ns at frame_taken's scan input
    port_skew/func/slow_1p08V_125C/core_clk: 1.83 ns (at most 0.5), frame_taken

The tree's latency ran from 1.08 to 5.19 ns, against 0.79 to 3.80 ns in
T13. The clock ECO after routing reads each port register's offset from
the project's skew check, and that check timed the routed layout with no
wire capacitance at all: it extracted the layout but never read the result
back into the timer. It took `frame_taken` for 0.92 ns early when it was
0.91 ns late, and four delay cells made it later still. The check now
writes the corner's SPEF and reads it back (design review, 30). T15 is T14
with that check in the ECO stage: the ECO added nothing, hold passed, and
setup (-0.033 ns) and the port skew at `frame_taken` (0.99 ns) remained.

The rest came from the tree. The new slow model's clock pin has 0.5 fF more
capacitance and 27 ps more insertion delay, and with either change alone
the tree builder made yet another tree. One trunk buffer of T14, a buf_1,
drove 124 fF. Three trees were built from T15's placement:

=====  ===============================  ==============  ==========  =========  ==================================
Run    Tree                             Latency (ns)    Setup (ns)  Hold (ns)  Sign-off items
=====  ===============================  ==============  ==========  =========  ==================================
T16    as in T15, built again           1.08 to 4.12    -0.738      +0.045     slack fails (150 endpoints)
T17    tree built without timing        1.33 to 4.48    +0.136      +0.096     electrical fails: one pin at
                                                                               300.1 fF, limit 300
T18    buf_2 to buf_16, no buf_1        1.03 to 4.01    +0.305      +0.077     all pass
=====  ===============================  ==============  ==========  =========  ==================================

T16 ran the same scripts as T15 on models that had been written again in
between, and its tree differs from T15's; the cause was not found. A
repair of T16's tree by the layout tool's own tree repair was undone by the
tool in its first round, since no clock gained. T18's tree, without buf_1,
is the release's (design review, 31). Its port registers lie within 0.30 ns
(axi_clk) and 0.26 ns (core_clk) of their means at the slow corner by the
corrected skew check.

A full rebuild of both levels from the merged sources gave T18's layout
again, DEF for DEF.

Bench and mutants
-----------------

The top bench predicts late hits exactly and has a run of its own for hit
accounting behind a full frame FIFO (Top bench accounting behind a full
frame FIFO). It still allows a late drop or a delivery where a partition
may hold an older `CTRL`, which it takes only once it holds no hit (about
1,860 of 2,550 hits of the config run and 1,400 of the review run), and
within 12 cycles after `time_now` becomes valid after a core reset (one hit
of the resets run). The workload, overload, cases, tot, bursts,
backpressure, counters, idle and regs runs leave no hit open. Early and
full drops are still judged within bounds, since they depend on the drain
pointer. The cases run parks each partition's drain before 40 empty
bins and offers hits that reach the sorter's checks as their bin closes.
The mutation check on the new bench caught 28, 30 and 102 of release 1.0's
survivors. Survivor 0 changes the stop term of ring entry 25 in partition
0. It never adds a stop, because a held entry always stops the look-ahead.
It can only step D one bin past the open bin at C, which needs the
look-ahead's end at entry 25 with D at least 26 bins behind, and a hit for
that bin reaching the checks just after D passed it. No top run makes that
happen at entry 25. The partition bench, which steps the look-ahead's end
over all 64 entries, catches it.

Release sign-off
----------------

The first `make signoff` from a fresh clone, at commit d1620de, gave SIGNOFF
PASS for the partition (R8) and the top (T19), and flat and pin timing
passed. It then stopped with an error in the project's checks::

    layout: FAIL placed floorplan: scripts/check_floorplan.tcl on build/eoc_partition/pnr/5_place.def
    make[1]: *** [tools/checks.mk:46: check-layout-eoc_partition] Error 1

The partition's layout targets check runs the floorplan check on the placed
partition, and so failed on the same listed utilization miss as the
floorplan check itself. `make signoff` now runs it through the pending
list with a row of its own, as it runs the floorplan check. The release is
the second `make signoff`, from a fresh clone at commit 16d3ac6: R9 and
T20. Its layouts are those of R8 and T19 and of T18, DEF for DEF, and its
figures are theirs.

=====================================  ================  ================
Figure                                 Partition R9      Top T20
=====================================  ================  ================
verdict of the whole run               SIGNOFF PASS      SIGNOFF PASS
setup slack, slow corner               +1.077 ns         +0.305 ns
hold slack, fast corner                +0.065 ns         +0.077 ns
DRC markers (rules run)                0 (862)           0 (590, extra
                                                         rules left out)
LVS                                    clean             clean
static IR drop                         0.112%            0.122%
power, typical corner                  20.94 mW          110.65 mW
die                                    1,580 x 846.72    6,400 x 1,291.42
cells as placed (fill left out)        22,207            29,605
mutants caught                         30 of 30, 20 of   28 of 30, 18 of
                                       20                20
=====================================  ================  ================

The runs ended with::

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarazed_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat: func fast hold 0.027 ns ok, u_part2/g_eoc[1].u_eoc.col_token$_DFF_PN0_/Q to col_token[33]
    pins: largest difference +0.061 ns at u_part1/col_token[9] (output), fast setup, slack 3.292 ns with views against 3.231 ns flat
    project-check: floorplan_eoc_partition: OPEN, every failed item is listed in signoff/pending
    make signoff exit 0 after 4007 s

The project's own checks from the same `make signoff`:

==========================================  ==============================
Check                                       Result
==========================================  ==============================
flat timing, func and shift, slow and fast  setup +0.304 ns, hold +0.027 ns
partition pins, models against flat         within 0.061 ns (u_part1
                                            col_token[9], fast setup)
scan shift                                  10 of 10 and 52 of 52 chains
outputs known after reset (four states)     pass, both levels, RTL,
                                            synthesized and placed
idle power                                  12.4% synthesized, 11.4% routed
flops behind clock gates                    99.8%, 98.5%, 99.5% in all
skew at port registers                      pass at slow and fast, both
                                            levels (top 0.300 ns axi_clk,
                                            0.251 ns core_clk at slow)
layout targets, top                         pass
layout targets, partition                   fail, listed: the floorplan
                                            check's utilization
floorplan and scan targets                  fail, listed: utilization
                                            54.4% against 52% +- 2
==========================================  ==============================

The release runs (`make release`) on the layouts of R8 and T19, which R9
and T20 rebuilt exactly, gave SIGNOFF PASS at both levels (30 and 31
checks passed).

Not run in that `make signoff`: the kit's extra DRC rules on the top's own
shapes, which the top's whole run leaves out (as in release 1.0).

Extra DRC rules on the top
--------------------------

The top's whole run sets `extra_rules = false`, which sign-off allows above
10,000 cells, so the kit's extra rules had never run on the final top's own
shapes. T21 ran sign-off's drc check alone on T20's GDS, with a
configuration that differs from the top's only in leaving the extra rules
on (signoff/tarazed_eoc_extra_rules.toml, `make drc-extra-top`, four
cores). It took 2,842 s, 47 minutes, and drew no marker::

    PASS  drc          3 of 3 items passed, 2842 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in build/drc_extra_rules/drc
            note: black boxes, not checked inside: eoc_partition (passed in build/signoff/eoc_partition/report.json)
    figures: drc_violations=0

The 862 rules are the partition's count, where the top's whole run without
the extra rules runs 590. The partition and the SRAMs stay black boxes
here, as in the whole run. The partition's own whole run (R9) holds the
extra rules.

Proof of survivor 91
--------------------

Mutant 91 inverts the in-flight term of `sort_done`'s load in a sorter. The
equivalence checker left its proof on `sorter_timed`, the sorter on the
partition's bounded time base and gate register, undecided after 687 s, and
again after 1,943 s with the unset registers chosen after reset. The mutant
loads `sort_done` exactly where the RTL does not, and only in cycles with
no read enable, no move of the drain pointer and `sort_done` equal to that
pointer. An induction over 12 cycles on the original sorter proves that in
every such reachable cycle the value to be loaded equals the value held, so
the two copies never part::

    in-flight: bounded: induction, depth 12, budget 3600 s
        successful proof by k-induction.
    in-flight: bounded: PROVED in 344 s

On a time base that may move by any step, the property fails with a trace
at cycle 11, as the mutant then differs, and `make prove-mutants-controls`
takes that as the stand-in's control. `make prove-mutants` now passes, and
the row of 91 is gone from `signoff/pending`. These runs came after the
release's `make signoff`, which does not run the proofs.
