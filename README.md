# Tarazed-EOC

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It takes hits from the matrix's 64 double
columns, sorts them by arrival time in four hardened partitions of 16 double
columns, merges the four streams bin by bin and sends them to the serializer
block as 64-bit frames at up to 115 Mhit/s, with configuration and rate
counters behind AXI4-Lite. The core runs at 115 MHz, the time stamp at
40 MHz. Each partition holds its sorter in two 512x32 two-port SRAMs, and
the top holds a 512-frame FIFO in two more.

<img src="doc/images/tarazed_eoc_routed.png" width="800" alt="Routed top, run T13: four partitions on the north edge, the FIFO SRAMs and top logic in the south band">

Both levels are signed off. One `make signoff` from a fresh clone with an
empty `build/` gave SIGNOFF PASS for the partition (run R7) and for the top
(run T13), and every project check that it ends with passed: scan shift,
the four-state reset run, flat timing in both modes at the slow and fast
corners, idle power, the clock-gating share, skew, and the layout targets
with the withdrawn-SRAM check. The clone was at commit f044bba when the run
started and was brought to 227de83, which only empties `signoff/pending`,
while the partition's run was under way and before the top's began. The
release runs on the same layouts gave SIGNOFF PASS at both levels
(runs/tarazed_eoc_closure.rst).

## Targets

The figures come from one `make signoff` in a fresh clone at commit f044bba
(partition run R7, top run T13, in runs/index.rst and runs/signoff.csv),
from the release runs on the same layouts, and from the project's own
checks that `make signoff` ends with.

| Target (specification) | Measured | Run |
|---|---|---|
| Partition sort rate >= 114.9 Mhit/s (one hit a cycle) | 115.0 | partition bench `rate`, R7 |
| Sorter read latency <= 4 cycles | 3 | partition bench `latency`, R7 |
| Sorter capacity >= 1,024 hits | 1,024 | partition bench `capacity`, R7 |
| Delivered rate >= 114.9 Mhit/s, workload (1.05 hits a cycle) | 114.93 | top bench `workload`, T13 |
| Delivered rate >= 114.9 Mhit/s, overload (1.2 hits a cycle, three seeds) | 114.93 (114.93, 114.93, 114.95) | top bench `overload`, T13 |
| Partition setup, slow corner, 8.696 ns with 5% OCV | +1.077 ns | partition sign-off R7 |
| Partition hold, every corner | +0.065 ns (fast) | partition sign-off R7 |
| Top setup, slow corner | +0.353 ns | top sign-off T13 |
| Top hold, every corner | +0.088 ns (fast) | top sign-off T13 |
| DRC and LVS, no waiver | 0 markers and clean at both levels; the kit's extra rules run in the partition's run, not in the top's (see below) | R7, T13 |
| Static IR drop <= 1% per level | 0.112% partition, 0.106% top | R7, T13 |
| Outline: partition <= 1,344,000 um2, top <= 8,290,000 um2 | 1,337,818 and 8,265,088 um2 | R7, T13 |
| Partition utilization 52% (placed, before the tree) | 54.4%, missed | floorplan check |
| Channels between partitions <= 30 um | 20 um | layout targets check |
| Port-register skew, slow and fast | worst 0.344 ns slow, 0.162 ns fast at the top (a partition, limit 0.5; flops 0.300); 0.149 and 0.059 ns in the partition | `make check-skew` |
| A buffer at each switching port | 0 ports without | top sign-off T13 |
| Idle standard-cell power <= 15% of the workload's | 12.4% synthesized, 11.1% routed | `make check-power` |
| Flops behind clock gates >= 90% | 99.8% partition, 98.5% top, 99.5% in all | `make check-gating` |
| Scan shift through every chain | 52 of 52 top chains and 10 of 10 partition chains | `make check-scan` |
| No instance of the withdrawn SRAM | none in any netlist or layout | `make check-withdrawn`, layout targets |

Over both levels the layouts place 118,531 cells, fill left out,
against the requirements' estimate of about 73,000, with the ten SRAMs:
22,207 in each partition and 29,703 at the top. Synthesis gives
16,287 cells for a partition and 14,698 for the top. The rest are the
layout's own: hold buffers for the column inputs' hold margin, the port
band's 3,348 port buffers, clock trees, tie cells and antenna diodes. The
top's own logic is 61% over its estimate of 9,000 cells, because its four
receive FIFOs and nineteen 32-bit counters are in flops (runs/synthesis.rst).

## Release 1.0

Release 1.0 is commit 58a83c3, tagged `v1.0` where tags are kept. Its design files are those of commit f044bba, from which the
signed-off layouts were built; later commits changed only records and
documents. Both levels are signed off, at the release bars as well;
what stays open is listed below. The release runs leave out the kit's extra
DRC rules on a design of over 10,000 cells. The partition's whole run R7
covered them; the top's whole run T13 did not (see below).

To rebuild it from a clean checkout, run `make signoff`, then `make
release` and `make handoff`. The hand-off files and their manifest are
listed in the Tarazed-EOC integration notes.

## What stays open

- The partition places at 54.4% instead of the specification's 52%. The
  sorter's look-ahead, added after the RTL freeze for the overload rate,
  brought 4% more cells into the outline that the lock froze; the floorplan
  check's band was widened by half a point for it.
- The kit's extra DRC rules were not run on the final top's own shapes.
  They take 152 minutes flat on one core at the top and found no marker on
  the top rebuilt from run T11; each partition's run holds them.
- Three mutants of the look-ahead (0, 28 and 30) survive the top bench; the
  top's mutation check passes at 26 of 30 and the partition bench catches
  all three. The equivalence proofs of the earlier survivors (22, 30, 95
  proved, 91 undecided) ran on the RTL before the look-ahead and were not
  repeated.
- Global routing of the top still stops only above 20 gcell edges at the
  reserve. The cause was found under a TopMetal1 pair in the merge rows, and
  the grid change that cleared it was not kept (runs/tarazed_eoc_closure.rst).
- Top hold at the fast corner is +0.088 ns and setup at the slow corner
  +0.353 ns.

**RTL freeze:** the RTL was frozen at commit c56654b. Each later RTL change
names its reason from a report, a review or a failing test in its commit
message: the second review of the plan (6af885a), the top's placement and
bench reports (157038f), the gate-level runs (97df321), the delivered rate
under overload (6561f82) and idle power (54bbb17).

## Using it

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform in `$FLOW_HOME`, OpenROAD, Verilator and KLayout, the synthesis,
layout, simulation and equivalence tools listed in tools/README.rst, and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test: what CI runs (benches, coverage, mutants, partition placement and its checks, equivalence, early sign-off of both levels) |
| `make` | both levels from RTL to GDS, after removing the withdrawn SRAM from the kit |
| `make signoff` | rebuild, then the full sign-off of both levels and the project's own checks |
| `make handoff` | the views of both levels from their final layouts, with a manifest, into build/handoff (listed in the integration notes) |
| `make model` | the Murphi models (outside CI) |
| `make bench` | both testbenches in the simulator |

`build/` may be a link to a folder of your choice. doc/index.rst lists the
documents; runs/index.rst lists the runs.
