# Tarazed-EOC

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It takes hits from the matrix's 64 double
columns, sorts them by arrival time in four hardened partitions of 16 double
columns, merges the four streams bin by bin and sends them to the serializer
block as 64-bit frames at up to 115 Mhit/s, with configuration and rate
counters behind AXI4-Lite. The core runs at 115 MHz, the time stamp at
40 MHz. Each partition holds its sorter in two 512x32 two-port SRAMs, and
the top holds a 512-frame FIFO in two more.

<img src="doc/images/tarazed_eoc_routed.png" width="800" alt="Routed top of release 1.4, run T63: four partitions on the north edge, the FIFO SRAMs and top logic in the south band">

The released design is release 1.4 (commit 54b82da, tag `v1.4` where tags
are kept), signed off at both levels (runs R36 and T63), with its release
bars (R37 and T65) and hand-off. It mends the rate counters' clear, so that
a read and a clear accepted together lose no event, and lays the top out
again for it ("Release 1.4"). Earlier releases stay buildable from their
tags.

## Targets

The figures are those of the released design, release 1.4, from its
`make signoff SIGNOFF_ARGS=--record` (runs R36 and T63, in runs/index.rst
and runs/signoff.csv) and from the project's own checks that it ends with.

| Target (specification) | Measured | Run |
|---|---|---|
| Partition sort rate >= 114.9 Mhit/s (one hit a cycle) | 115.0 | partition bench `rate`, R36 |
| Sorter read latency <= 4 cycles | 3 | partition bench `latency`, R36 |
| Sorter capacity >= 1,024 hits | 1,024 | partition bench `capacity`, R36 |
| Delivered rate >= 114.9 Mhit/s, workload (1.05 hits a cycle) | 114.93 | top bench `workload`, T63 |
| Delivered rate >= 114.9 Mhit/s, overload (1.2 hits a cycle, three seeds) | 114.93 (114.93, 114.93, 114.95) | top bench `overload`, T63 |
| No accepted hit lost, every dropped hit counted | 1,168 of 1,168 words delivered once or counted by cause | top bench `stall`, T63 |
| Partition setup, slow corner, 8.696 ns with 5% OCV | +1.108 ns | partition sign-off R36 |
| Partition hold, every corner | +0.071 ns (fast) | partition sign-off R36 |
| Top setup, slow corner | +0.587 ns | top sign-off T63 |
| Top hold, every corner | +0.055 ns (fast, shift mode; +0.096 ns functional) | top sign-off T63 |
| Setup and hold across the hierarchy, flat | +0.584 ns and +0.049 ns functional, +0.049 ns hold in the shift mode | `make flat-timing-top`, R36 and T63 |
| DRC and LVS, no waiver | 0 markers and clean at both levels; the kit's extra rules: 0 markers at the partition (R36); on the top's GDS 0 markers in a run of their own (862 rules, T64) | R36, T63, T64 |
| Static IR drop <= 1% per level | 0.089% partition, 0.147% top | R36, T63 |
| Outline: partition <= 1,344,000 um2, top <= 8,290,000 um2 | 1,337,818 and 8,265,088 um2, as frozen | R36, T63 |
| Partition utilization 52% +- 2 (placed, before the tree, spares included) | 52.3% | `make floorplan-verdict` |
| Channels between partitions <= 30 um | 20 um | layout targets check |
| Port-register skew, slow and fast | top: 0.178 ns (axi_clk, limit 0.348) and 0.226 ns (core_clk, limit 0.3) slow, 0.069 and 0.076 ns fast; partition: 0.107 and 0.033 ns (limit 0.3) | `make check-skew` |
| A buffer at each switching port | 0 ports without | top sign-off T63 |
| Idle standard-cell power <= 15% of the workload's | 11.2% synthesized without wires; 11.3% routed with extracted wires (W17) | `make check-power` |
| Flops behind clock gates >= 90% | 99.8% partition, 98.5% top, 99.5% in all | `make check-gating` |
| Scan shift through every chain | 52 of 52 top chains and 10 of 10 partition chains | `make check-scan` |
| No unknown control output after reset, four states | pass at both levels on the RTL (with its assertions), synthesized and placed | `make check-xprop` |
| No instance of the withdrawn SRAM | none in any netlist or layout | `make check-withdrawn`, layout targets |

Sign-off's own utilization figure for the partition, 55.2%, counts the
routed layout with its clock tree, hold buffers and port buffers. The
specification's target is taken on the placed partition before the tree,
as the floorplan check takes it.

Over both levels the layouts place 120,031 cells, fill left out, against
the requirements' estimate of about 73,000, with the ten SRAMs: 22,187 in
each partition and 31,283 at the top (sign-off's placement figures, R36 and
T63). Synthesis gives 16,176 cells for a partition and 14,625 for the top.
The rest are the layout's own: hold buffers for the column inputs' hold
margin, the port band's port buffers, clock trees, tie cells, antenna
diodes and the spare cells. The top's own logic is 62% over its estimate of
9,000 cells, because its four receive FIFOs and nineteen 32-bit counters
are in flops (runs/synthesis.rst).

### Router against sign-off

Every layout stage that times or repairs now takes sign-off's parasitics
at the corner it times: estimates before routing use per-corner wire values
fitted to sign-off's extraction, and each routed stage ends on OpenROAD's
extraction of its DEF, as sign-off extracts it (runs/router_parasitics.rst,
the Tarazed-EOC layout parasitics). The router's last slack at each corner
against sign-off's on the same layout, in ns; "before" is release 1.1
(runs R16 and T25), "after" release 1.2 (R24 and T34):

| Level | Check | Router, before | Sign-off, before | Router, after | Sign-off, after | Difference, after |
|---|---|---|---|---|---|---|
| partition | slow setup | +1.076 | +1.067 | +1.065 | +1.071 | -0.005 |
| partition | slow hold | +0.166 | +0.209 | +0.244 | +0.244 | 0.000 |
| partition | fast setup | +2.958 | +2.963 | +2.937 | +2.937 | 0.000 |
| partition | fast hold | +0.057 | +0.022 | +0.077 | +0.077 | 0.000 |
| top | slow setup | +0.519 | +0.225 | +0.458 | +0.460 | -0.002 |
| top | slow hold | +0.176 | +0.173 | +0.226 | +0.226 | 0.000 |
| top | fast setup | +1.571 | +1.591 | +1.631 | +1.673 | -0.042 |
| top | fast hold | +0.067 | +0.095 | +0.088 | +0.088 | 0.000 |

All but one lie within 0.005 ns of sign-off. The top's fast setup differs
by 0.042 ns at `s_axil_awready`, and not through the wires: on the same
hand-off files the router's timer reads +1.631 ns and OpenROAD 26Q2 +1.671
ns, because the router's timer derates the AXI clock's capture path below
its clock gate as early and OpenROAD's as late. The router is the more
pessimistic there.

The SRAM banks' fast Liberty is characterized at -55 C against the cells'
-40 C; the change of hold between the banks' typical and fast views, scaled
to those 15 C, bounds the hidden part at 0.056 ns. Hold repair gives the
SRAMs' clock pins 0.06 ns more hold uncertainty at both levels. The least
hold slack at an SRAM input was +0.180 ns in the partition and +0.145 ns
at the top in release 1.2 (R24 and T34; +0.022 and +0.100 ns in release
1.1), +0.157 ns (`u_bank0.u_macro/A_ADDR[1]`, R30) and +0.173 ns
(`u_frame_fifo.u_fifo_lo.u_macro/A_DIN[3]`, T48) in release 1.3, and is
+0.157 ns in the same partition layout and +0.188 ns at the top
(`u_frame_fifo.u_fifo_hi.u_macro/A_MEN`, flat timing of R36 and T63) in
release 1.4.

### Spare cells

Both levels carry groups of 17 spare cells (two scan flops with reset, two
each of `nand2_1`, `nor2_1` and `inv_1`, one each of `mux2_1`, `xor2_1`,
`a22oi_1`, `o21ai_1` and `buf_2`, and four tie-low cells for their inputs,
257.6 um2), planned in the specification ("Floorplan", "Spare cells").
Inputs are tied, outputs open, no spare is on a scan chain, and the spare
flops sit on their unit's gated clock. They are named `spare_<group>_<cell>_<n>`
and listed in the hand-off's `<level>_spares.tsv`.

| Level | Groups | Cells | Area | Placed near |
|---|---|---|---|---|
| eoc_partition | 21 | 357 | 5,410 um2, 1.40% of its standard cells | each of the 16 EOC units, the arbiter, the sorter pipeline (3) and the banks' control |
| tarazed_eoc | 8 | 136 | 2,061 um2, 0.41% of its placed standard cells (508,444 um2) | each receiver (4), the merge and packer, the frame FIFO's control (2) and the AXI4-Lite registers |

Each group sits at the median place of its unit's cells, found by query
after the last placement; the spacing follows from the distance that a
wire can bridge in half the slack that a unit's paths keep at the slow
corner. The top's groups are fewer than 1% of its area because its count
follows from that reach, not from area. The placed partition by class,
from `make area-eoc_partition` (um2):

| Class | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Scan flops | 233,773 (3,681) | 233,773 (3,681) | 233,771 (3,681) |
| Clock gates | 14,806 (480) | 14,806 (480) | 14,867 (482) |
| Logic | 107,599 (11,272) | 107,628 (11,272) | 107,823 (11,294) |
| Synthesis buffers | 1,626 (224) | 1,626 (224) | 1,626 (224) |
| Repair buffers | 20,160 (2,393) | 20,238 (2,370) | 20,757 (2,405) |
| Tie cells | 3,796 (523) | 3,781 (521) | 3,803 (524) |
| Spare cells | -- | 5,411 (357) | 5,411 (357) |
| Standard cells | 381,759 | 387,262 | 388,106 |
| Cells and SRAMs | 683,059 (51.8%) | 688,562 (52.3%) | 689,406 (52.3%) |

In release 1.3 the clock gates take the look-ahead's gate and the spare
clock gate, and a plain flop (49 um2) holds the spare gate shut.

`make check-spares` checks on both final layouts that every spare is there,
of its own cell, tied and open, and fails on a copy with one spare untied,
resized or removed. The floorplan check leaves out the flops named
`spare_*` from its scan items, with the reason in the script; no sign-off
check needed an exclusion (runs/spare_cells.rst).

### The metal-only ECO stage

`make build/<level>/eco/<change>/<level>.gds` runs a change file of eco/ on
the level's routed database: it maps each new gate onto the nearest free
spare of its cell type by query, ties and unties pins, holds every other
wire near the change as fixed metal, reroutes only the touched nets and
writes the database, DEF, netlist and GDS, leaving every cell, fill cell
and base layer where it was. It stops before routing on a change that would
add, move or resize a cell or names a spare in use (`make eco-stops`, seen
to stop on each of four such changes). Each trial has its own sign-off
configuration with the same limits and a frozen table that starts at the
released routed DEF (eco/README.rst). Trials on release 1.2's layouts, none
of them released (runs/eco_trials.rst):

| Trial | Change | Sign-off | Frozen figures |
|---|---|---|---|
| partition, hold buffer (R23) | spare `buf_2` ahead of `u_sorter.credit_in`, the least fast-corner hold (+0.077 to +0.200 ns at the pin) | SIGNOFF PASS, 31 checks | cells_resized=0, nets_rerouted=3; no cell added, removed or moved |
| top, hold buffer (T32) | spare `buf_2` ahead of `u_rx2.slot[257]` scan input (+0.088 to +0.210 ns) | SIGNOFF PASS, 32 checks | cells_resized=0, nets_rerouted=3; no cell added, removed or moved |
| top, ID register (T33) | the ID's bit 8 moved to bit 9 through four spares of the registers' group, against the RTL with eco/id_change.patch resynthesized | equiv, frozen, timing, layout and decks: all 19 checks pass; against the released netlist equiv fails in exactly the two read-data registers | cells_resized=0, nets_rerouted=9; no cell added, removed or moved |

The ID trial leaves the bench out, since the locked testbench reads the
released ID, and sign-off's rtl check, which compares with the project's
unchanged RTL.

## Release 1.4

Release 1.4 is commit 54b82da. It mends the rate counters' clear and lays
the top out again for it. The partition's RTL, constraints and flow are
release 1.3's, and its layout is the same. Release 1.4's run record gives
the mend's benches, the top's layouts and the clean sign-off runs.

- A counter clear takes effect at the `core_clk` edge after the edge that
  accepts the write, and loads the events of both edges: the counters hold
  each edge's events while the register block can accept a write, behind a
  clock gate of their own. So a read and a clear accepted together lose no
  event, for all 19 counters (the interface, "AXI4-Lite and registers").
  The locked top testbench checks it in its `regs` run, and
  `tests/counter_clear_tb.sv`, an extra bench of the top's sign-off,
  checks that a read plus the count after a clear add up to every event;
  its five runs fail on release 1.3's RTL and pass.
- Global placement holds the top's merge rows to half full (a density cap
  of 50% over the merge fence, which only the placer reads). The merge's
  comparison of the four heads gathers at the fence's centre, and the setup
  repair after the tree had filled those rows to 92% under a TopMetal1
  pair's stacks; they stayed at 60% or less after the tree (T54), and
  global routing ends with no gcell edge at the reserve (T62, T63).
- The top's tree stage brings every spare flop outside its registers'
  clock range into it and leaves the check's margin to routing. A late
  spare flop that no net of its unit's tree brings in moves to the latest
  early net within reach and gets delay cells, and no net is taken that
  would give a spare flop's clock pin more slew than sign-off allows.
- No top scan chain ends on one of the top's own two flops (`path_open`,
  `frame_taken`), as none ends on a frame path flop or a synchronizer's
  first stage: in the shift mode a chain's last flop is a port register,
  and setup repair moves those two across the die, away from their leaf
  buffers.
- The top's clock ECO on the routed layout times each move of a late port
  register on every port register and refuses a move that pushes the
  others further from the mean. Where a whole branch is late behind a
  clock gate that the tree stage delayed, it takes out the delay cells
  before the gate instead, and it removes cells left driving nothing.
- The interface states that the drain pointer also passes empty closed
  bins one a cycle after a single step into a bin that holds words ("Read
  order and flow control").

Release 1.4 against release 1.3 (runs R36, T63 and W17 of its `make
signoff`, against R30, T48 and W15):

| Target | Release 1.4 | Release 1.3 | Run |
|---|---|---|---|
| Setup, slow corner, with OCV | +1.108 ns partition, +0.587 ns top | +1.108 ns, +0.241 ns | R36, T63; R30, T48 |
| Hold, every corner | +0.071 ns partition, +0.055 ns top (shift, fast; +0.096 ns functional) | +0.071 ns, +0.058 ns (+0.081 ns functional) | R36, T63; R30, T48 |
| Flat timing | +0.584 ns setup, +0.049 ns hold (functional and shift) | +0.241 ns setup, +0.052 ns hold (shift) | `make flat-timing-top` |
| Global routing, gcell edges at the reserve | none after the tree or the repairs | none (4 with the counter mend on release 1.3's flow, T42) | T62 |
| Delivered rate, workload and overload (three seeds) | 114.93, 114.93 (114.93, 114.93, 114.95) | the same | T63, T48 |
| Counter read plus the count after a clear, every event | all five runs of `counter_clear_tb` pass | all five fail | T63 |
| Sign-off power of each level not above release 1.2's (19.62 and 104.51 mW) | 19.28 mW and 103.77 mW | 19.28 and 102.72 mW | R36, T63 |
| Block idle and workload power, flat, extracted wires | 5.598 and 61.674 mW (11.3%) | 5.299 and 60.562 mW (10.9%) | W17, W15 |
| IR drop <= 1% per level | 0.089% and 0.147% | 0.089% and 0.110% | R36, T63 |
| Port-register skew, shift mode (limit 1.5 ns) | 1.081 ns | 0.445 ns | T63, T48 |
| Project checks (scan, four-state, gating, power, skew, spares, layout) | pass | pass | `make signoff` |
| The kit's extra DRC rules on the top's GDS | 0 markers, 862 rules | 0 markers | T64, T50 |

The top's block power rises by 0.3 mW at idle and 1.1 mW at the workload
against release 1.3, within the 1.5 mW by which layouts of the same
function differ ("What stays open"). The shift mode's skew figure is that
of `u_frame_fifo.buffer[194]`, the first flop of a chain behind the frame
path's gate, 1.081 ns before the mean at the slow corner.

Release 1.4 was signed off from a fresh clone at commit 54b82da with an
empty `build/` (`make signoff SIGNOFF_ARGS=--record`, 02:27 to 04:09, the
commit unchanged), then `make release`, `make handoff HANDOFF_RUN=T63` and
`make handoff-timing` ran in the same clone:

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tarazed_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

and the release bars (`make release`, R37 and T65):

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tarazed_eoc: 31 passed; not applicable: frozen, rebuilt, faults

## Release 1.3

Release 1.3 fixes the findings of the reading of release 1.2 (the design
review, 41 to 46), lowers the block's power at its causes, mends the
sorter's drain look-ahead across the ring's end and corrects the interface
and the integration notes. The locked testbench is unchanged. Release
1.3's power record gives every power run, and its run record the sign-off
runs of the candidate and of the release and the layouts of the mend.

- `make check-power` measures the block flat on its routed netlists with
  each level's extracted parasitics at the typical corner, the partition's
  on all four instances, and fails on a missing parasitics file or a loaded
  net left unannotated. It gives the power by level, class and clock domain
  at idle and at the workload, and the idle leakage at the slow corner.
- The sorter's look-ahead sits behind a clock gate of its own, so that at
  idle the clock stops at the 24 gates of its register groups and the tree
  above them thins (idle 6.07 to 5.69 mW, run W7).
- The partition's spare flops sit behind a spare clock gate held shut, which
  a metal-only change opens from a spare inverter (workload 0.90 to 0.08 mW
  in the spares, run W11). The top keeps its spare flops on their unit
  gates, where they drew 0.07 mW, and its tree stage brings every spare flop
  to the clock of the registers it serves; `make check-skew` holds them
  there at both corners.
- The top's global routing keeps 0.5 of Metal2 and 0.15 of Metal3 in
  reserve, in place of 0.55 and 0.2, since seven layouts of this work
  stopped with one to seventeen edges at the old reserve with free tracks
  left.
- The sorter's look-ahead keeps bit 0 of its target when the target lies
  across the ring's end. At k = 0 it had cleared it, so every jump from a
  high ring entry across entry 63 to an odd entry left `sort_valid` low for
  one cycle. `tests/sorter_turn_tb.sv`, an extra bench of the partition's
  sign-off, fails on the old RTL (59 misses in its `shift0` run) and passes.
- The interface gives the reset token's cycle, the AXI4-Lite ready and
  response edges, the first time marker, what `FIFO_LEVEL` counts, when
  `time_now` takes a count and when an `evt_*` pulse comes. The
  integration notes give the scan strobe edges and how the workload offers
  its hits.

The release against the targets of its power work and release 1.2's
(runs R30 and T48 of its `make signoff`, with the checks that it ends
with; W15 is that run's `make check-power`):

| Target | Release 1.3 | Run |
|---|---|---|
| Idle standard cells <= 15% of the workload's, extracted wires | 10.9% (release 1.2: 12.1%) | W15, W1 |
| Block idle power at least 25% below release 1.2's | 5.299 against 6.070 mW, 12.7% below: missed | W15, W1 |
| Block workload power, flat, not above release 1.2's (aim 5% below) | 60.562 against 62.091 mW, 2.5% below: met, aim missed | W15, W1 |
| Sign-off power of each level not above release 1.2's | 19.28 mW (19.62) and 102.72 mW (104.51) | R30, T48 |
| Flops behind clock gates >= 90% | 99.8% partition, 98.5% top | `make check-gating` |
| Setup, slow corner, with OCV | +1.108 ns partition, +0.241 ns top | R30, T48 |
| Hold, every corner | +0.071 ns partition, +0.058 ns top (shift, fast) | R30, T48 |
| Flat timing | +0.241 ns setup, +0.052 ns hold (shift) | `make flat-timing-top` |
| Sort rate, latency, capacity | 115.0 Mhit/s, 3 cycles, 1,024 hits | R30 |
| Delivered rate, workload and overload (three seeds) | 114.93, 114.93 (114.93, 114.93, 114.95) | T48 |
| Port-register skew | partition 0.100 ns; top functional 0.247 ns, shift 0.445 ns (limit 1.5) | R30, T48 |
| IR drop <= 1% per level | 0.089% and 0.110% | R30, T48 |
| Partition utilization 52% +- 2, spares included | 52.3% | `make floorplan-verdict` |
| Scan, four-state, spares | pass | `make check-scan check-xprop check-spares` |

Power, release 1.2 against release 1.3, flat, extracted wires, typical
corner (runs W1 and W15, milliwatts):

| Class | Idle, 1.2 | Idle, 1.3 | Workload, 1.2 | Workload, 1.3 |
|---|---|---|---|---|
| clock tree above the gates | 2.479 | 1.936 | 2.479 | 1.936 |
| clock gates | 0.680 | 0.530 | 5.858 | 5.870 |
| clock tree below the gates | 0.417 | 0.414 | 17.686 | 17.759 |
| flops | 1.507 | 1.442 | 16.976 | 16.997 |
| logic | 0.537 | 0.541 | 1.927 | 1.922 |
| repair and hold buffers | 0.326 | 0.320 | 3.937 | 3.654 |
| port buffers | 0.087 | 0.079 | 0.331 | 0.321 |
| spare cells | 0.005 | 0.005 | 0.898 | 0.106 |
| SRAMs (Liberty) | 0.000 | 0.000 | 11.966 | 11.966 |
| leakage | 0.032 | 0.032 | 0.032 | 0.032 |
| block | 6.070 | 5.299 | 62.091 | 60.562 |
| idle standard cells against the workload's | 12.1% | 10.9% | | |

The idle leakage at the slow corner (1.08 V, 125 C) is 0.146 mW in
release 1.2 and 0.144 mW in release 1.3. The partitions' clock below the
gates varies by up to 3.6 mW between layouts of the same function, so the
workload figures differ within that spread.

The idle target of this release, 25% below release 1.2's 6.070 mW, is not
met: the release's layouts draw 5.299 mW (12.7% below). The candidate's
drew 5.727 mW (W14), and 0.377 mW of the difference lies in the clock trees
above the gates, 1.936 against 2.313 mW, which the tree builder shapes anew
with each layout. Three
different attempts at the clock tree above the gates decided it, besides
the two changes kept (release 1.3's power record):

- The partition's tree built of smaller buffers (W2) or its free-running
  sinks behind one buffer or a delay cell at the clock pin (W4, W6): the
  tree builder still balanced the sorter's free-running gates against the
  root gate's branch with a fan-out tree of `buf_8`, 0.28 mW a partition.
- A delay cell below each free-running gate (W5), the free gates and flops
  gathered beside the root gate (W9, W10), and the top's own sinks behind
  one buffer or delay chain at the clock pin (W3 and a stopped run): no
  better than 0.17 mW at the partitions, worse at the top.
- The receivers' promise chains behind one gate each (W8): the chains'
  flops then load on every cycle of a change, and idle rose by 0.46 mW.

What limits it is the function at idle: the block keeps its time base
running, so each partition's `time_now` copy, its closing and drain
pointers and `sort_done`, and the receivers' promise registers at the top
load at each tick or bin, and the time-stamp synchronizer runs on every
edge: the flops draw 1.44 mW of W15's idle power and the gates 0.53 mW.
The top's tree above its gates, which reaches about 100 free-running sinks
across 4.2 mm of the band 13 to 17 buffers deep to meet the partitions'
registers 1.5 ns behind their clock pins, draws 1.22 mW. A tree with its
own trunk and balanced delay below the gates, which the tree builder does
not build, is what would remove most of the latter.

The candidate, commit 7bc3b65, passed its sign-off at the partition (R26)
and failed one item of 22 in the top's clocks check (T37): in the shift
mode the scan output register of chain 7, `u_frame_fifo.level[3]`, sits
behind the frame path's gate and was clocked 1.687 ns from the mean of the
port registers, over the 1.5 ns allowed. The scan stitching now keeps every
frame path flop off a chain's end (commit 0e88bc6, run T41).

Release 1.3 is commit 9ec5ec7, tagged `v1.3` where tags are kept. One
`make signoff SIGNOFF_ARGS=--record` ran from a fresh clone at that commit
with an empty `build/`, and the commit did not move during the run (05:37
to 07:00). It gave SIGNOFF PASS for the partition (R30, 29 checks) and the
top (T48, 30 checks), and flat timing, pin timing and every project check
passed after it; runs/signoff.csv holds its figures (commit e703787). In
the same clone and build, `make handoff HANDOFF_RUN=T48` wrote the 29
hand-off files (534.6 MB) with a manifest that names both sign-off runs as
passed on the same DEF and GDS files, `make handoff-timing` read them in
OpenROAD (the integration notes), and the release runs (`make release`)
passed at both levels on the same layouts (R31 and T49, 30 and 31 checks,
43 minutes). To rebuild it from a clean checkout, run `make signoff`, then
`make release` and `make handoff`.

Release 1.3's counters lose an event that falls on a clear's accepting
edge, which release 1.4 mends. The ECO trials were not repeated on its
layouts.

Release 1.2 still builds from commit 1d529c1 (tag `v1.2`): `make signoff`,
then `make release` and `make handoff`.

## Release 1.2

Release 1.2 fixes the findings of the reading of release 1.1 (the design
review, 37 to 40): the router timed on other parasitics than sign-off, thin
hold at an SRAM bank's input, the integration notes on old runs, and no
spare cells. Every target of release 1.1 is kept, the function and the RTL
are unchanged, and the locked testbench stays as it is
(runs/release_1_2.rst).

- Spare cells in both levels, placed by query, with `make check-spares`
  and their list in the hand-off.
- The metal-only ECO stage, its stops and its trials' sign-off
  configurations.
- Layout stages on sign-off's parasitics at each corner, the SRAM hold
  margin in repair, and the partition's views and hand-off SPEF from
  sign-off's extraction of the routed DEF.
- The top's grid frees the via stacks of the two TopMetal1 pairs that the
  most merge nets cross.
- The integration notes name release 1.2's runs for every figure and say
  what each power figure counts; `make handoff-timing` times the hand-off
  files in OpenROAD as an integrator would.

Release 1.2 is commit 1d529c1, tagged `v1.2` where tags are kept, from
which the release's layouts were built and signed off (R24 and T34); commit
d284066 differs from it only in the recorded figures, the integration
notes, the review's rows and the parasitics record, the layout pictures
and their script for the placed top, and `make handoff-timing`.
The release runs (`make release`) passed at both
levels on the same layouts (R25 and T35, 30 and 31 checks, 53 minutes),
and `make handoff` wrote the 29 hand-off files, 535.4 MB, from them, with a
manifest that names the commit as clean and both sign-off runs as passed
on the same DEF and GDS files. The commits after it change the README, the run records, and the run names in the integration notes and the review (R24 and T34 for R22 and T31, whose figures are the same). To rebuild it from a clean checkout, run `make signoff`, then `make
release` and `make handoff`. Release 1.1 still builds from commit b1ac4bf
(tag `v1.1`) the same way.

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
- The partition's models read the time-stamp drops up to 0.067 ns worse
  than flat timing for setup and up to 0.064 ns better for hold
  (`u_part1/ts_drop[123]`, slow corner, R36 and T63, the integration
  notes). Flat timing passes.
- The router's timer reads the top's fast-corner setup at `s_axil_awready`
  0.042 ns worse than sign-off, on the same parasitics, because it derates
  the AXI clock's capture path below its clock gate as early. Its
  global-route estimate reads clock nets about 20% heavier than the
  extraction, so the top's global-route stage reports less slack than it
  routes to.
- The router counts an antenna diode as a load: its report shows
  `load_slew39559` at the top driving 9 pins against the Liberty's fanout
  limit of 8, one of them the diode beside a partition input. Sign-off's
  electrical check reads fanout 8 at most and passes.
- The top's spare groups are 0.41% of its placed standard cells, under the
  1 to 2% budget: their count follows from the reach of a wire within the
  units' slack, not from area (the specification, "Spare cells"). The
  merge's nearest paths keep too little slack for any spare detour, so a
  change there must resize or restructure in place, which is not a
  metal-only change.
- The drain pointer's fallback after a single step into a bin of one to
  three words, which the interface states ("Read order and flow control"),
  was measured in trial cases (at k = 1, entries 30 with 3 words and 31
  with 1, then 33, gave one cycle without `sort_valid`, and entry 41 with 1
  word, then 45, gave three). `tests/sorter_turn_tb.sv` keeps at least 4
  words in each bin that the drain pointer leaves by a jump, so no bench
  checks these cycle counts.
- A change that opens the partition's spare clock gate clocks all 42 spare
  flops again: the register-copy trial's partition read 19.959 mW at
  sign-off against the candidate's 19.549 mW, 0.02 mW over the record's
  2% tolerance, and failed its record check (R29).
- The block's idle power is 5.598 mW, 7.8% below release 1.2's 6.070 mW,
  against the 25% that release 1.3 aimed at, and its workload power 0.7%
  below, against an aim of 5% (run W17). What remains is the time base at
  work in the partitions' and receivers' registers and the top's clock
  tree above its gates (1.22 mW in release 1.3's layout, W15), which the
  tree builder makes 13 to 17 buffers deep over the band; release 1.3's
  power record gives the attempts.
- The partitions' clock tree below the root gate drew from 10.7 to
  14.3 mW at the workload in layouts of the same function, so a workload
  change of less than about 1.5 mW is not resolved by one layout.
- The flat power check runs in OpenSTA, which reads the flops' internal
  power 43% higher than the layout tool's timer on the same files
  (tools/README.rst); sign-off's power check uses OpenSTA's engine.
- The top's global routing is close to its reserve in the merge rows: the
  first layout with the counter mend on release 1.3's flow stopped on 4
  edges at the TopMetal1 pair at x = 3,036.8 um (T51, as T42). Release 1.4
  holds the merge rows to half full at placement and routes with no edge
  at the reserve, its tightest place after the tree still at 119% of what
  detailed routing can fill (measured on T59, whose placement flow release
  1.4 keeps).
- The top's scan chains are stitched by place, and a chain's end is kept
  off flops known to sit far from the port registers' clock by name (the
  frame path, synchronizers' first stages, the top's own flops). Nothing
  in the layout flow times the shift mode's port registers before
  sign-off, so a layout change can still put a chain's end far from the
  mean, as it did twice (1.687 ns on release 1.3's candidate, T37; 1.533 ns
  at `path_open`, T59). Release 1.4's figure is 1.081 ns of 1.5 (T63), at
  the first flop of a chain behind the frame path's gate.
- The top's clock ECO judges its moves on the layout tool's estimated
  wires, corrected by the routed offsets, and the routes then differ: on
  release 1.4 it predicted +0.109 ns for the frame data branch that it
  moved, and the skew check read it within 0.226 ns of the mean after
  routing. Its moves take hold margin from the frame outputs: the flat
  timing's least hold, +0.049 ns at the fast corner, is at
  `frame_data[50]` on that branch.
- The ECO trials' change files and sign-off configurations name cells and
  nets of release 1.3's candidate layouts (commit 7bc3b65), such as the ID
  trial's `_03717_` and the register copy's `_12182_`, and were not run on
  the released layouts. They run at commit 06a9ca5, whose partition layout
  is the candidate's (R28, R29); the top's trials ran on the candidate's top
  (T39, T40). A rebuilt layout needs their names and frozen exceptions taken
  again from the stage's `eco.tsv` and `rerouted.txt`. The stage's retie of
  inputs that a change leaves open was not exercised by a trial.
- A top run without the partition's whole run in the same build counts
  the partitions at no power (run T30, 26.0 mW), so the top's figures are
  recorded in a whole `make signoff` (R36 and T63).
- The top's whole sign-off leaves the kit's extra DRC rules out, as
  sign-off allows above 10,000 cells. `make drc-extra-top` ran them on
  release 1.3's top GDS alone (T50: 862 rules, 0 markers, 74 minutes) and
  on release 1.4's (T64: 862 rules, 0 markers, 99 minutes beside other
  runs).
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
platform in `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`, for the block's flat
power), Verilator and KLayout, the synthesis,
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
| `make drc-extra-top` | the kit's extra DRC rules on the top as built, which its whole sign-off run leaves out (52 to 99 minutes) |
| `make check-docs` | the documents parse as reStructuredText |
| `make handoff` | the views of both levels from their final layouts, with a manifest, into build/handoff (listed in the integration notes) |
| `make handoff-timing` | the hand-off files timed in OpenROAD, each level and corner alone (the integration notes) |
| `make eco-trials`, `make eco-stops` | the metal-only changes in eco/ through the ECO stage, and the changes that it must refuse (eco/README.rst) |
| `make signoff-eco-eoc_partition`, `signoff-eco-top`, `signoff-eco-top-id` | sign-off of the ECO trials (runs/eco_trials.rst) |
| `make model` | the Murphi models (outside CI) |
| `make bench` | both testbenches in the simulator, and the extra benches |
| `make bench-extra` | the extra benches that each level's sign-off configuration lists (`tests/sorter_turn_tb.sv`, `tests/counter_clear_tb.sv`) |

`build/` may be a link to a folder of your choice. doc/index.rst lists the
documents; runs/index.rst lists the runs.
