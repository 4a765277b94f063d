# Tarazed-EOC

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It takes hits from the matrix's 64 double
columns, sorts them by arrival time in four hardened partitions of 16 double
columns, merges the four streams bin by bin and sends them to the serializer
block as 64-bit frames at up to 115 Mhit/s, with configuration and rate
counters behind AXI4-Lite. The core runs at 115 MHz, the time stamp at
40 MHz. Each partition holds its sorter in two 512x32 two-port SRAMs, and
the top holds a 512-frame FIFO in two more.

<img src="doc/images/tarazed_eoc_routed.png" width="800" alt="Routed top, run T20: four partitions on the north edge, the FIFO SRAMs and top logic in the south band">

This is release 1.0.1. One `make signoff` from a fresh clone at commit
16d3ac6 with an empty `build/` gave SIGNOFF PASS for the partition (run R9)
and for the top (run T20), and ended with exit 0. Every project check that
it ends with passed but for one miss: the partition places at 54.4%
against the specification's 52% +- 2, so the floorplan check fails, and so
does the partition's layout targets check, which runs it. The miss stands
in `signoff/pending` with its figure, and the design is not signed off
against that target. Everything else that the specification sets is met,
as the table shows.

## Targets

The figures come from that `make signoff` (runs R9 and T20, in
runs/index.rst and runs/signoff.csv) and from the project's own checks
that it ends with.

| Target (specification) | Measured | Run |
|---|---|---|
| Partition sort rate >= 114.9 Mhit/s (one hit a cycle) | 115.0 | partition bench `rate`, R9 |
| Sorter read latency <= 4 cycles | 3 | partition bench `latency`, R9 |
| Sorter capacity >= 1,024 hits | 1,024 | partition bench `capacity`, R9 |
| Delivered rate >= 114.9 Mhit/s, workload (1.05 hits a cycle) | 114.93 | top bench `workload`, T20 |
| Delivered rate >= 114.9 Mhit/s, overload (1.2 hits a cycle, three seeds) | 114.93 (114.93, 114.93, 114.95) | top bench `overload`, T20 |
| No accepted hit lost, every dropped hit counted | 1,168 of 1,168 words delivered once or counted by cause | top bench `stall`, T20 |
| Partition setup, slow corner, 8.696 ns with 5% OCV | +1.077 ns | partition sign-off R9 |
| Partition hold, every corner | +0.065 ns (fast) | partition sign-off R9 |
| Top setup, slow corner | +0.305 ns | top sign-off T20 |
| Top hold, every corner | +0.077 ns (fast) | top sign-off T20 |
| Setup and hold across the hierarchy, flat | +0.304 ns and +0.027 ns | `make flat-timing-top`, R9 and T20 |
| DRC and LVS, no waiver | 0 markers and clean at both levels; the kit's extra rules: 0 markers at the partition (R9) and on the top's GDS in a run of their own (T21) | R9, T20, T21 |
| Static IR drop <= 1% per level | 0.112% partition, 0.122% top | R9, T20 |
| Outline: partition <= 1,344,000 um2, top <= 8,290,000 um2 | 1,337,818 and 8,265,088 um2 | R9, T20 |
| Partition utilization 52% +- 2 (placed, before the tree) | 54.4%, missed: the floorplan check fails | `make floorplan-verdict` |
| Channels between partitions <= 30 um | 20 um | layout targets check |
| Port-register skew, slow and fast | top: 0.300 ns (axi_clk, limit 0.348) and 0.251 ns (core_clk with the partitions, limit 0.5) slow, 0.082 and 0.259 ns fast; partition: 0.089 and 0.030 ns | `make check-skew` |
| A buffer at each switching port | 0 ports without | top sign-off T20 |
| Idle standard-cell power <= 15% of the workload's | 12.4% synthesized, 11.4% routed | `make check-power` |
| Flops behind clock gates >= 90% | 99.8% partition, 98.5% top, 99.5% in all | `make check-gating` |
| Scan shift through every chain | 52 of 52 top chains and 10 of 10 partition chains | `make check-scan` |
| No unknown control output after reset, four states | pass at both levels on the RTL (with its assertions), synthesized and placed | `make check-xprop` |
| No instance of the withdrawn SRAM | none in any netlist or layout | `make check-withdrawn`, layout targets |

Over both levels the layouts place 118,433 cells, fill left out,
against the requirements' estimate of about 73,000, with the ten SRAMs:
22,207 in each partition and 29,605 at the top. Synthesis gives
16,287 cells for a partition and 14,698 for the top. The rest are the
layout's own: hold buffers for the column inputs' hold margin, the port
band's 3,348 port buffers, clock trees, tie cells and antenna diodes. The
top's own logic is 61% over its estimate of 9,000 cells, because its four
receive FIFOs and nineteen 32-bit counters are in flops (runs/synthesis.rst).

## Release 1.0.1

Release 1.0.1 fixes the findings of the review of release 1.0 (the design
review, 24 to 33, and runs/release_1_0_1.rst). The RTL differs from
release 1.0's only in the receive FIFOs' assertions, and both synthesized
netlists are the same as before. The partition's layout is release 1.0's.

- The floorplan check holds the partition to the specification's 52% +- 2
  again. Release 1.0 had widened its band to 2.5 points, so that 54.4%
  passed.
- The top bench predicts exactly which hits close late, from a model of
  the time base, the EOC buffers and the arbiter. It allows either outcome
  only while a partition may still hold an older `CTRL` and for 12 cycles
  after a core reset, where the ports cannot tell the sorter's state. Its new `stall` run
  holds the frame output until the frame FIFO is full and accounts for
  every hit. The 164 of 192 hits that a release 1.0 probe reported never
  delivered were dropped as early and counted, as the specification
  says. The probe's expectation was wrong, not the design
  (runs/tarazed_eoc_bench_accounting.rst).
- The top bench's cases run parks each partition's drain before 40 empty
  bins and offers hits at the closing pointer. The top's mutation check
  now catches 28 of 30 and 18 of 20, where it caught 26 and 17.
- The receive FIFOs' assertions start at the first reset, and the
  four-state check runs the RTL with its assertions.
- The partition's timing models are written on each corner's parasitics.
  At a partition pin the top then times within 0.061 ns of flat timing,
  where release 1.0's models were off by up to 0.186 ns (Tarazed-EOC
  integration notes).
- The skew check timed the routed layouts with no wire capacitance. On
  release 1.0's top the corrected check fails the AXI port registers by
  9 ps, so release 1.0's skew figures did not hold.
- The top is built again on the new models from its clock tree, with a
  tree of buf_2 to buf_16. With buf_1 in it the tree moved by over 1 ns
  on the new models and the top missed timing.
- The kit's extra DRC rules ran on the released top's GDS in a run of
  drc alone (`make drc-extra-top`, run T21, 47 minutes on four cores) and
  drew no marker. The top's whole run leaves them out, as sign-off allows
  above 10,000 cells.

Its design files are those of commit 16d3ac6, from which the release's
layouts were built. The commits after it change records, documents, CI, the
top's extra DRC run and the mutant proofs, and no design file, constraint or
layout script. The release runs (`make release`) passed at both levels on
the same layouts, and `make handoff` wrote the 27 hand-off files from them.
To rebuild it from a clean checkout, run `make signoff`, then `make
release` and `make handoff`. The hand-off files and their manifest are
listed in the Tarazed-EOC integration notes.

## What stays open

- The partition places at 54.4% instead of the specification's 52% +- 2.
  The sorter's look-ahead, added after the RTL freeze for the overload
  rate, brought 4% more cells into the outline that the lock froze. The
  floorplan check fails, and so does the partition's layout targets check,
  which runs it. Both stand in `signoff/pending`, and `make signoff` and CI
  pass them only while those rows list exactly the items that fail.
- Mutation survivors of the top bench, each with its effect at the top's
  ports:
  - 0 (the stop term of ring entry 25 in partition 0) can step a drain one
    bin past the open bin at the closing pointer, and a hit for that bin
    that reaches the sorter's checks in the next cycles is then dropped as
    late. It needs the look-ahead's end at entry 25 with the drain at least
    26 bins behind, which no top run sets up. The partition bench catches
    it.
  - 23 (an address bit of the counter range's lower bound) and 95 (a
    receive FIFO's count kept negated) change nothing at the ports: both
    are proved equivalent (`make prove-mutants`).
  - 91 (the in-flight term of `sort_done`'s load) differs only when the
    time base moves by 2^21 twice within a read, which the top's never
    does, so no test at the top's ports can show it. The equivalence
    checker leaves its proof undecided. An induction over 12 cycles proves
    it on a sorter driven as the top drives it, and fails on a time base
    that may move by any step (`make prove-mutants`, which now passes).
- The release's layouts were built with the platform's via resistance in
  the partition's models, and with the top's global routing let through up
  to 20 gcell edges at the reserve. The flow now takes the kit's via
  resistance and stops on a single edge, and no whole sign-off run has been
  made with it yet. On the kit's values the models read the time-stamp
  paths up to 0.109 ns worse than flat timing (the integration notes).
- Top hold at the fast corner is +0.077 ns, and +0.027 ns flat at a
  column token port.

**RTL freeze:** the RTL was frozen at commit c56654b. Each later RTL change
names its reason from a report, a review or a failing test in its commit
message: the second review of the plan (6af885a), the top's placement and
bench reports (157038f), the gate-level runs (97df321), the delivered rate
under overload (6561f82), idle power (54bbb17) and the four-state run of
the RTL (c99819b).

## Release 1.0

Release 1.0 is commit 58a83c3, tagged `v1.0` where tags are kept. Its
design files are those of commit f044bba. Both levels gave SIGNOFF PASS
(runs R7 and T13), and so did its release runs. Its floorplan check passed
only on a band widened to 2.5 points, and its skew check read no wires
(the design review, 24 and 30).

## Using it

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform in `$FLOW_HOME`, OpenROAD, Verilator and KLayout, the synthesis,
layout, simulation and equivalence tools listed in tools/README.rst, and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test: what CI runs (benches, coverage, mutants, partition placement and its checks, equivalence, early sign-off of both levels, the documents' markup) |
| `make` | both levels from RTL to GDS, after removing the withdrawn SRAM from the kit |
| `make signoff` | rebuild, then the full sign-off of both levels, flat and pin timing, and the project's own checks |
| `make release` | the release bars of both levels on the signed-off layouts |
| `make floorplan-verdict` | the partition's floorplan and scan targets, judged against `signoff/pending` |
| `make prove-mutants` | equivalence proofs of the top's mutation survivors |
| `make drc-extra-top` | the kit's extra DRC rules on the top as built, which its whole sign-off run leaves out (47 minutes) |
| `make check-docs` | the documents parse as reStructuredText |
| `make handoff` | the views of both levels from their final layouts, with a manifest, into build/handoff (listed in the integration notes) |
| `make model` | the Murphi models (outside CI) |
| `make bench` | both testbenches in the simulator |

`build/` may be a link to a folder of your choice. doc/index.rst lists the
documents; runs/index.rst lists the runs.
