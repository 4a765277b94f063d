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
gave SIGNOFF PASS (run R4 in runs/index.rst, figures in runs/signoff.csv).
The top is routed to GDS from the frozen RTL. Its whole sign-off run
(run 6 in runs/tarazed_eoc_route.rst) passed timing, clocks, LVS, routing,
antennas, grid, power, IR drop, equivalence and the benches, and failed
load capacitance on one pin, a buffer at each port, and the gate-level
runs; its DRC is in that record. The targets and their
state are below, each with the run that measured it.

## Targets

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| Partition sort rate >= 114.9 Mhit/s (one hit a cycle) | 114.94 | partition bench `rate` | 6cfa23e |
| Sorter read latency <= 4 cycles | 3 | partition bench `latency` | 6cfa23e |
| Sorter capacity >= 1,024 hits | 1,024 | partition bench `capacity` | 6cfa23e |
| Delivered rate >= 114.9 Mhit/s | 114.91 | top bench `workload` | 6cfa23e |
| Partition setup at the slow corner, 8.696 ns with 5% OCV | +1.024 ns | partition sign-off R4 | 933d3f9 |
| Partition hold, every corner | +0.043 ns (fast) | partition sign-off R4 | 933d3f9 |
| Partition DRC and LVS, no waiver | 0 markers, clean | partition sign-off | 933d3f9 |
| Static IR drop <= 1% per level | 0.11% partition, 0.12% top | partition R3, top run 6 | 9369151 |
| Partition utilization 52% (placed, before the tree) | 52.7% | runs/eoc_partition_place.rst | 933d3f9 |
| Channels between partitions <= 30 um | 20 um | layout targets check on the placed top | 933d3f9 |
| Placed WNS on `core_clk` >= -0.43 ns | partition +1.03 ns, top +1.08 ns | runs/*_place.rst | 933d3f9 |
| Top setup and hold after routing | +0.454 ns, +0.022 ns | top sign-off, run 7 | 9369151 |
| Top port-register skew and clock slew | pass | top whole sign-off, run 6 | 9369151 |
| A buffer at each switching port | 3,169 top ports without | top whole sign-off, run 6 | 9369151 |
| Idle standard-cell power <= 15% of the workload's | 12.9% (synthesized netlists, estimate) | idle-power check | 6cfa23e |
| Flops behind clock gates >= 90% | 100.0% partition, 98.5% top, 99.6% in all | gated-share check | 6cfa23e |
| Cells: partition about 16,000, top about 9,000 | 14,522 and 14,497 | synthesis, runs/synthesis.rst | 6cfa23e |
| No instance of the withdrawn SRAM | none in any netlist or layout | `make check-withdrawn` | 6cfa23e |

The top's own logic is 61% over its estimate: its four receive FIFOs (16
words of 44 bits each, in flops) and nineteen 32-bit counters take most of
it. See runs/synthesis.rst.

## Closed and open

Closed: the specification, the interface and the review table (doc/); two
Murphi models of the release and merge protocol and of the sorter pipeline,
clean, with their counterexamples replayed by the benches; both benches,
coverage and mutants; the partition from RTL to GDS with every sign-off
check passing.

Flat timing across the hierarchy (both levels' final netlists and
parasitics) passes at the slow and fast corners in both modes: setup
+0.454 ns, hold +0.043 ns.

Open: the top's misses (no buffer of the top's own at the 3,072 column
ports, one pin over the load limit, the gate-level runs, one DRC marker of
the extra rules where a top wire meets a partition pin); half of the routed
top's scan chains, which show unknown bits in the shift simulation. `signoff/pending` lists every known
miss with its figure.

**RTL freeze:** the RTL is frozen at commit c56654b. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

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
| `make handoff` | GDS, DEF, netlist, SDC, LEF, Liberty and SPEF into build/handoff |
| `make model` | the Murphi models (outside CI) |
| `make bench` | both testbenches in the simulator |

`build/` may be a link to a folder of your choice. doc/index.rst lists the
documents; runs/index.rst lists the runs.
