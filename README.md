# Tarazed-EOC

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It takes hits from the matrix's 64 double
columns, sorts them by arrival time in four hardened partitions of 16 double
columns, merges the four streams bin by bin and sends them to the serializer
block as 64-bit frames at up to 115 Mhit/s, with configuration and rate
counters behind AXI4-Lite. The core runs at 115 MHz, the time stamp at
40 MHz. Each partition holds its sorter in two 512x32 two-port SRAMs, and
the top holds a 512-frame FIFO in two more.

<img src="doc/images/tarazed_eoc_routed.png" width="800" alt="Routed top, run T25: four partitions on the north edge, the FIFO SRAMs and top logic in the south band">

This is release 1.1. One `make signoff` from a fresh clone at commit
b1ac4bf with an empty `build/` gave SIGNOFF PASS for the partition (run
R16) and for the top (run T25), and ended with exit 0 after 62 minutes.
Every project check that it ends with passed, and `signoff/pending` lists
nothing. The partition now places at 51.8% in its frozen outline, against
the specification's 52% +- 2, which release 1.0.1 missed at 54.4%.

## Targets

The figures come from that `make signoff` (runs R16 and T25, in
runs/index.rst and runs/signoff.csv) and from the project's own checks
that it ends with.

| Target (specification) | Measured | Run |
|---|---|---|
| Partition sort rate >= 114.9 Mhit/s (one hit a cycle) | 115.0 | partition bench `rate`, R16 |
| Sorter read latency <= 4 cycles | 3 | partition bench `latency`, R16 |
| Sorter capacity >= 1,024 hits | 1,024 | partition bench `capacity`, R16 |
| Delivered rate >= 114.9 Mhit/s, workload (1.05 hits a cycle) | 114.93 | top bench `workload`, T25 |
| Delivered rate >= 114.9 Mhit/s, overload (1.2 hits a cycle, three seeds) | 114.93 (114.93, 114.93, 114.95) | top bench `overload`, T25 |
| No accepted hit lost, every dropped hit counted | 1,168 of 1,168 words delivered once or counted by cause | top bench `stall`, T25 |
| Partition setup, slow corner, 8.696 ns with 5% OCV | +1.067 ns | partition sign-off R16 |
| Partition hold, every corner | +0.022 ns (fast) | partition sign-off R16 |
| Top setup, slow corner | +0.225 ns | top sign-off T25 |
| Top hold, every corner | +0.095 ns (fast) | top sign-off T25 |
| Setup and hold across the hierarchy, flat | +0.231 ns and +0.022 ns | `make flat-timing-top`, R16 and T25 |
| DRC and LVS, no waiver | 0 markers and clean at both levels; the kit's extra rules: 0 markers at the partition (R16) and on the top's GDS in a run of their own (T26) | R16, T25, T26 |
| Static IR drop <= 1% per level | 0.089% partition, 0.104% top | R16, T25 |
| Outline: partition <= 1,344,000 um2, top <= 8,290,000 um2 | 1,337,818 and 8,265,088 um2, as frozen | R16, T25 |
| Partition utilization 52% +- 2 (placed, before the tree) | 51.8% | `make floorplan-verdict` |
| Channels between partitions <= 30 um | 20 um | layout targets check |
| Port-register skew, slow and fast | top: 0.229 ns (axi_clk, limit 0.348) and 0.244 ns (core_clk with the partitions, limit 0.3) slow, 0.091 and 0.079 ns fast; partition: 0.069 and 0.042 ns | `make check-skew` |
| A buffer at each switching port | 0 ports without | top sign-off T25 |
| Idle standard-cell power <= 15% of the workload's | 12.0% synthesized, 12.0% routed | `make check-power` |
| Flops behind clock gates >= 90% | 99.8% partition, 98.5% top, 99.4% in all | `make check-gating` |
| Scan shift through every chain | 52 of 52 top chains and 10 of 10 partition chains | `make check-scan` |
| No unknown control output after reset, four states | pass at both levels on the RTL (with its assertions), synthesized and placed | `make check-xprop` |
| No instance of the withdrawn SRAM | none in any netlist or layout | `make check-withdrawn`, layout targets |

Sign-off's own utilization figure for the partition, 54.4%, counts the
routed layout with its clock tree, hold buffers and port buffers. The
specification's target is taken on the placed partition before the tree,
as the floorplan check takes it.

### Partition area, release 1.0.1 and 1.1

Standard-cell area of the placed partition by class, from `make
area-eoc_partition` on release 1.0.1's layout (R9) and on this one
(R16, the same layout as R14 in runs/eoc_partition_area.rst):

| Class | Release 1.0.1, um2 (cells) | Release 1.1, um2 (cells) |
|---|---|---|
| Scan flops | 266,289 (4,193) | 233,773 (3,681) |
| Clock gates | 22,856 (741) | 14,806 (480) |
| Logic | 98,691 (10,720) | 107,599 (11,272) |
| Synthesis buffers | 5,207 (621) | 1,626 (224) |
| Repair buffers | 18,901 (2,231) | 20,160 (2,393) |
| Tie cells | 3,796 (523) | 3,796 (523) |
| Standard cells | 415,739 | 381,759 |
| Cells and SRAMs | 717,039 (54.4%) | 683,059 (51.8%) |

Over both levels the layouts place 116,349 cells, fill left out, against
the requirements' estimate of about 73,000, with the ten SRAMs: 21,618 in
each partition and 29,877 at the top. Synthesis gives 16,171 cells for a
partition and 14,760 for the top. The rest are the layout's own: hold
buffers for the column inputs' hold margin, the port band's 3,348 port
buffers, clock trees, tie cells and antenna diodes. The top's own logic is
64% over its estimate of 9,000 cells, because its four receive FIFOs and
nineteen 32-bit counters are in flops (runs/synthesis.rst).

## Release 1.1

Release 1.1 brings the partition back to the specification's 52% +- 2 in
the outline that was frozen with the RTL, 1,580 x 846.72 um, with no
function cut and every other target kept (runs/eoc_partition_area.rst and
runs/release_1_1.rst).

- The EOC unit decodes an accepted word from its input register in the
  token cycle, where release 1.0.1 kept a decoded copy in a stage-1
  register: 32 flops a unit, 512 in a partition. The column holds an
  accepted word at the pins until it has seen its token, so the input
  register still holds it then. `make prove-eoc-stage` proves the new unit's
  outputs equal to release 1.0.1's in every reachable cycle under that
  handshake, by induction, and its control shows a difference without it.
- Synthesis puts up to 8 registers of one enable behind each clock gate,
  the Liberty's fanout limit: 480 gates in a partition instead of 741, with
  the same 99.8% of flops gated.
- Placement removes synthesis's buffers inside the logic before
  timing-driven placement and lets repair buffer the placed nets.
- The floorplan holds the frozen 222 rows whatever the cells ask for; with
  the area recovered they asked for 219.
- The top's grid stage takes the via stacks of the TopMetal1 pair that the
  most merge nets cross out of the merge rows, found by query, and global
  routing stops the stage on a single gcell edge at or over the reserve.
  Both global routes of the release end with none.
- The partition's models and the hand-off SPEF are extracted with the
  kit's via resistance, as sign-off's extraction is.
- The top's router reads the partition's gate areas on every layer, as
  sign-off's antenna check counts them. Without it one top wire into a
  partition input failed that check at ratio 290.

Tie cells shared by neighbouring SRAM pins were tried and left out: the
review found that the groups joined the banks' control and BIST pins, and
the router's repair split them again at the tree stage (design review, 35).
Writing the partition's models twice from one layout gives the same files
byte for byte, so the tree difference of run T16 did not come from them.

Release 1.1 is commit b1ac4bf, tagged `v1.1` where tags are kept, from
which the release's layouts were built. The release runs (`make release`)
passed at both levels on the same layouts (30 and 31 checks), and `make
handoff` wrote the 27 hand-off files from them, with a manifest that names
the commit. The commits after it change the README and the run records
only. To rebuild it from a clean checkout, run `make signoff`, then `make
release` and `make handoff`. The hand-off files and their manifest are
listed in the Tarazed-EOC integration notes.

## Release 1.0.1

Release 1.0.1 is commit 16d3ac6, tagged `v1.0.1` where tags are kept, and
still builds from there with `make signoff`, `make release` and `make
handoff`. It fixed the findings of the review of release 1.0 (the design
review, 24 to 33, and runs/release_1_0_1.rst): the floorplan check's band
back at 52% +- 2, the top bench's exact prediction of late hits and its
`stall` run, the receive FIFOs' assertions from the first reset, the
partition's models on each corner's parasitics, the skew check reading the
routed wires, and a top clock tree of buf_2 to buf_16. Both levels gave
SIGNOFF PASS (runs R9 and T20); its partition placed at 54.4% and missed
the floorplan target.

## What stays open

- Mutation survivors of the top bench, each with its effect at the top's
  ports (the top's check catches 28 of 30 and 18 of 20):
  - 0 (the stop term of ring entry 25 in partition 0) can step a drain one
    bin past the open bin at the closing pointer, and a hit for that bin
    that reaches the sorter's checks in the next cycles is then dropped as
    late. It needs the look-ahead's end at entry 25 with the drain at least
    26 bins behind, which no top run sets up. The partition bench catches
    it.
  - 24 (an address bit of the counter range's lower bound, 23 in release
    1.0.1's draw) and 95 (a receive FIFO's count kept negated) change
    nothing at the ports: both are proved equivalent (`make
    prove-mutants`).
  - 91 (the in-flight term of `sort_done`'s load) differs only when the
    time base moves by 2^21 twice within a read, which the top's never
    does, so no test at the top's ports can show it. The equivalence
    checker leaves its proof undecided. An induction over 12 cycles proves
    it on a sorter driven as the top drives it, and fails on a time base
    that may move by any step (`make prove-mutants`).
- The top bench allows either outcome while a partition may still hold an
  older `CTRL`, and for 12 cycles after a core reset.
- The partition's models read the time-stamp drops up to 0.100 ns worse
  than flat timing for setup, and up to 0.089 ns better for hold, at
  `u_part3/ts_drop[159]` (the integration notes). Flat timing passes.
- The router's own stages still time with the platform's via resistance,
  2 ohm for Via1 to Via4, where sign-off, the models and the hand-off SPEF
  take the kit's 20 ohm: sign-off read 0.19 to 0.55 ns less setup than the
  router reported on the top.
- Partition hold at the fast corner is +0.022 ns, and +0.022 ns flat, at a
  sorter write-data input of a bank.
- The top's whole sign-off leaves the kit's extra DRC rules out, as
  sign-off allows above 10,000 cells. `make drc-extra-top` ran them on the
  release's top GDS alone (run T26, 862 rules, 0 markers, 52 minutes).
- The EOC unit decodes an accepted word from its input register in the
  token cycle, so a column that breaks the handshake by changing its word
  right after the accept gets the new word stored (the interface states
  it; the design review, 34).

**RTL freeze:** the RTL was frozen at commit c56654b. Each later RTL change
names its reason from a report, a review or a failing test in its commit
message: the second review of the plan (6af885a), the top's placement and
bench reports (157038f), the gate-level runs (97df321), the delivered rate
under overload (6561f82), idle power (54bbb17) and the four-state run of
the RTL (c99819b). Release 1.1 changed the EOC unit's stage 1 for the
floorplan check's failure (0e4edea).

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
| `make prove-eoc-stage` | the EOC unit against release 1.0.1's under the column handshake, by induction (`prove-eoc-stage-control`: the same without the handshake, which must fail) |
| `make area-eoc_partition` | the placed partition's area by unit and cell class |
| `make check-spares` | every spare cell of both final layouts still there, of its own master, tied and with open outputs (see the specification, "Spare cells") |
| `make drc-extra-top` | the kit's extra DRC rules on the top as built, which its whole sign-off run leaves out (47 minutes) |
| `make check-docs` | the documents parse as reStructuredText |
| `make handoff` | the views of both levels from their final layouts, with a manifest, into build/handoff (listed in the integration notes) |
| `make model` | the Murphi models (outside CI) |
| `make bench` | both testbenches in the simulator |

`build/` may be a link to a folder of your choice. doc/index.rst lists the
documents; runs/index.rst lists the runs.
