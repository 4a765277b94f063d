# Tarazed-EOC

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It takes hits from the matrix's 64 double
columns, sorts them by arrival time in four hardened partitions of 16 double
columns, merges the four streams bin by bin and sends them to the serializer
block as 64-bit frames at up to 115 Mhit/s, with configuration and rate
counters behind AXI4-Lite. The core runs at 115 MHz, the time stamp at
40 MHz. Each partition holds its sorter in two 512x32 two-port SRAMs, and
the top holds a 512-frame FIFO in two more.

![Routed top: four partitions on the north edge, the FIFO SRAMs and top logic in the south band](doc/images/tarazed_eoc_routed.png)

The design is **not signed off**. The partition is: its whole sign-off run
gave SIGNOFF PASS (run R5 in runs/index.rst, figures in runs/signoff.csv).
The top is routed to GDS with a buffer at every port (run T11 in
runs/tarazed_eoc_port_band.rst). Its whole sign-off run passed every check
but two, gate-level simulation and DRC, and each of those failed only on a
row of `signoff/pending` for a miss that this layout no longer has. The
rows are removed, and no whole run has been made since. Three Metal3
area markers that sign-off's DRC does not count, at partition pins in the
merged GDS, are described in that record. The targets and
their state are below, each with the run that measured it.

## Targets

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| Partition sort rate >= 114.9 Mhit/s (one hit a cycle) | 114.94 | partition bench `rate`, R5 | 97df321 |
| Sorter read latency <= 4 cycles | 3 | partition bench `latency`, R5 | 97df321 |
| Sorter capacity >= 1,024 hits | 1,024 | partition bench `capacity`, R5 | 97df321 |
| Delivered rate >= 114.9 Mhit/s | 114.93 | top bench `workload`, T11 | 97df321 |
| Partition setup at the slow corner, 8.696 ns with 5% OCV | +0.948 ns | partition sign-off R5 | 97df321 |
| Partition hold, every corner | +0.073 ns (fast) | partition sign-off R5 | 97df321 |
| Partition DRC and LVS, no waiver | 0 markers, clean | partition sign-off R5 | 97df321 |
| Top DRC and LVS, no waiver | sign-off DRC passes its items, LVS clean; 3 M3.d markers in the merged GDS at partition pins | top sign-off T11 | 97df321 |
| Static IR drop <= 1% per level | 0.11% partition, 0.12% top | R5, T10 | 97df321 |
| Partition utilization 52% (placed, before the tree) | 52.6% | layout targets check | 97df321 |
| Channels between partitions <= 30 um | 20 um | layout targets check on the routed top | 97df321 |
| Top setup and hold after routing | +0.618 ns (slow), +0.077 ns (fast) | top sign-off, T11 | 97df321 |
| Top port-register skew and clock slew | sign-off pass; own script 0.390 ns at slow (limit 0.300) | T11, `make check-skew` | 97df321 |
| A buffer at each switching port | 0 ports without | top sign-off, T11 | 97df321 |
| Idle standard-cell power <= 15% of the workload's | 10.9% routed, 13.1% synthesized | `make check-power` | 97df321 |
| Flops behind clock gates >= 90% | 100.0% partition, 98.5% top, 99.6% in all | `make check-gating` | 97df321 |
| Cells: partition about 16,000, top about 9,000 | 14,794 and 14,704 | synthesis | 97df321 |
| No instance of the withdrawn SRAM | none in any netlist or layout | `make check-withdrawn` | 97df321 |

The top's own logic is 61% over its estimate: its four receive FIFOs (16
words of 44 bits each, in flops) and nineteen 32-bit counters take most of
it. See runs/synthesis.rst.

## Closed and open

Closed: the specification, the interface and the review table (doc/), with
a second review of the plan whose two faults (hits with a TOT above 62
ticks always dropped as late, and asynchronous resets clearing registers
that feed the other reset domain) are fixed in the RTL; two Murphi models
of the release and merge protocol and of the sorter pipeline, clean, with
their counterexamples replayed by the benches; both benches, coverage and
mutants; the partition from RTL to GDS with every sign-off check passing;
the top's port band, with a buffer at every port.

The project's own checks on the routed layouts: every scan chain of both
levels shifts clean (52 at the top, 10 in the partition); no control output
is unknown after reset; flat timing across the hierarchy passes at the slow
and fast corners in both modes (setup +0.617 ns, hold +0.077 ns, from run
T11's extraction); idle power is 10.9% of the workload's.

Open: a whole sign-off run of the top after the stale pending rows were
removed; the three Metal3 area markers at partition pins; the project's
skew script at the slow corner (`signoff/pending`). The top's run record
lists what failed or went unchecked.

**RTL freeze:** the RTL was frozen at commit c56654b. Each later RTL change
names its reason from a report, a review or a failing test in its commit
message: the second review of the plan (6af885a), the top's placement and
bench reports (157038f) and the gate-level runs (see the commit that
starts the sorter's checks at the first reset).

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
