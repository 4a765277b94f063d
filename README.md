# Tarazed-EOC

Tarazed-EOC is the digital end-of-column periphery of a 128 x 128 hybrid
pixel readout chip on IHP SG13G2. It takes hits from the matrix's 64 double
columns, sorts them by arrival time in four hardened partitions of 16 double
columns, merges the four streams bin by bin and sends them to the serializer
block as 64-bit frames at up to 115 Mhit/s, with configuration and rate
counters behind AXI4-Lite. The core runs at 115 MHz, the time stamp at
40 MHz. Each partition holds its sorter in two 512x32 two-port SRAMs, and
the top holds a 512-frame FIFO in two more.

<img src="doc/images/tarazed_eoc_routed.png" width="800" alt="Routed top of release 1.3's candidate, run T37: four partitions on the north edge, the FIFO SRAMs and top logic in the south band">

The released design is release 1.2 (commit 1d529c1, tag `v1.2`). Release
1.3, which measures the block's power on its extracted layouts and lowers
it, is not signed off yet. Its candidate, commit 7bc3b65, was built from a
fresh clone with an empty `build/`, and one `make signoff
SIGNOFF_ARGS=--record` there gave SIGNOFF PASS for the partition (run R26)
and SIGNOFF FAIL for the top (run T37) on one item of its clocks check: in
the shift mode the scan output register `u_frame_fifo.level[3]`, behind the
frame path's gate, was clocked 1.687 ns from the port registers' mean,
over the 1.5 ns allowed. Every other check of both levels passed. The scan
stitching now keeps frame path flops off the chains' ends (see "Release
1.3"). The block draws 5.727 mW at idle and 61.629 mW at the workload in
one flat run on the candidate's extracted layouts (run W14), against
release 1.2's 6.070 and 62.091 mW; the idle figure misses the 25%
reduction that this release aimed at.

## Targets

The figures are those of the released design, release 1.2, from its
`make signoff` (runs R24 and T34, in runs/index.rst; R22 and T31 recorded
the same in runs/signoff.csv) and from the project's own checks that it
ends with. Release 1.3's candidate is measured against them in "Release
1.3".

| Target (specification) | Measured | Run |
|---|---|---|
| Partition sort rate >= 114.9 Mhit/s (one hit a cycle) | 115.0 | partition bench `rate`, R24 |
| Sorter read latency <= 4 cycles | 3 | partition bench `latency`, R24 |
| Sorter capacity >= 1,024 hits | 1,024 | partition bench `capacity`, R24 |
| Delivered rate >= 114.9 Mhit/s, workload (1.05 hits a cycle) | 114.93 | top bench `workload`, T34 |
| Delivered rate >= 114.9 Mhit/s, overload (1.2 hits a cycle, three seeds) | 114.93 (114.93, 114.93, 114.95) | top bench `overload`, T34 |
| No accepted hit lost, every dropped hit counted | 1,168 of 1,168 words delivered once or counted by cause | top bench `stall`, T34 |
| Partition setup, slow corner, 8.696 ns with 5% OCV | +1.071 ns | partition sign-off R24 |
| Partition hold, every corner | +0.077 ns (fast) | partition sign-off R24 |
| Top setup, slow corner | +0.460 ns | top sign-off T34 |
| Top hold, every corner | +0.088 ns (fast) | top sign-off T34 |
| Setup and hold across the hierarchy, flat | +0.458 ns and +0.088 ns | `make flat-timing-top`, R24 and T34 |
| DRC and LVS, no waiver | 0 markers and clean at both levels; the kit's extra rules: 0 markers at the partition (R24) and on the top's GDS in a run of their own (T36) | R24, T34, T36 |
| Static IR drop <= 1% per level | 0.085% partition, 0.133% top | R24, T34 |
| Outline: partition <= 1,344,000 um2, top <= 8,290,000 um2 | 1,337,818 and 8,265,088 um2, as frozen | R24, T34 |
| Partition utilization 52% +- 2 (placed, before the tree, spares included) | 52.3% | `make floorplan-verdict` |
| Channels between partitions <= 30 um | 20 um | layout targets check |
| Port-register skew, slow and fast | top: 0.090 ns (axi_clk, limit 0.348) and 0.194 ns (core_clk with the partitions, limit 0.3) slow, 0.036 and 0.090 ns fast; partition: 0.081 and 0.032 ns | `make check-skew` |
| A buffer at each switching port | 0 ports without | top sign-off T34 |
| Idle standard-cell power <= 15% of the workload's | 12.0% synthesized, 11.3% routed without wires; 12.1% routed with extracted wires (W1, release 1.3's check) | `make check-power` |
| Flops behind clock gates >= 90% | 99.8% partition, 98.5% top, 99.4% in all | `make check-gating` |
| Scan shift through every chain | 52 of 52 top chains and 10 of 10 partition chains | `make check-scan` |
| No unknown control output after reset, four states | pass at both levels on the RTL (with its assertions), synthesized and placed | `make check-xprop` |
| No instance of the withdrawn SRAM | none in any netlist or layout | `make check-withdrawn`, layout targets |

Sign-off's own utilization figure for the partition, 55.2%, counts the
routed layout with its clock tree, hold buffers and port buffers. The
specification's target is taken on the placed partition before the tree,
as the floorplan check takes it.

Over both levels the layouts place 119,109 cells, fill left out, against
the requirements' estimate of about 73,000, with the ten SRAMs: 22,182 in
each partition and 30,381 at the top (sign-off's placement figures, R24 and
T34). Synthesis gives 16,171 cells for a partition and 14,760 for the top.
The rest are the layout's own: hold buffers for the column inputs' hold
margin, the port band's port buffers, clock trees, tie cells, antenna
diodes and the spare cells. The top's own logic is 64% over its estimate of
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
hold slack at an SRAM input is now +0.180 ns in the partition
(`u_bank0.u_macro/B_ADDR[3]`, R24, was +0.022 ns) and +0.145 ns (`u_frame_fifo.u_fifo_hi.u_macro/A_DIN[19]`, was +0.100 ns) at the top
(T34).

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

## Release 1.3 (not yet signed off)

Release 1.3 fixes the findings of the reading of release 1.2 (the design
review, 41 to 46) and lowers the block's power at its causes. The function
and the locked testbench are unchanged. Release 1.3's power record gives
every power run, and its run record the sign-off runs of the candidate.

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

The candidate against the targets of this release and release 1.2's
(runs R26 and T37 of the candidate's sign-off, and the checks that ran
after it at the same commit):

| Target | Candidate | Run |
|---|---|---|
| Idle standard cells <= 15% of the workload's, extracted wires | 11.5% (release 1.2: 12.1%) | W14, W1 |
| Block idle power at least 25% below release 1.2's | 5.727 against 6.070 mW, 5.7% below: missed | W14, W1 |
| Block workload power, flat, not above release 1.2's (aim 5% below) | 61.629 against 62.091 mW, 0.7% below: met, aim missed | W14, W1 |
| Sign-off power of each level not above release 1.2's | 19.55 mW (19.62) and 104.14 mW (104.51) | R26, T37 |
| Flops behind clock gates >= 90% | 99.8% partition, 98.5% top | `make check-gating` |
| Setup, slow corner, with OCV | +0.937 ns partition, +0.072 ns top | R26, T37 |
| Hold, every corner | +0.079 ns partition, +0.047 ns top (shift, fast) | R26, T37 |
| Flat timing | +0.072 ns setup, +0.078 ns hold | `make flat-timing-top` |
| Sort rate, latency, capacity | 115.0 Mhit/s, 3 cycles, 1,024 hits | R26 |
| Delivered rate, workload and overload (three seeds) | 114.93, 114.93 (114.93, 114.93, 114.95) | T37 |
| Port-register skew | partition 0.076 ns; top functional 0.190 ns, shift 1.687 ns against 1.5: missed | R26, T37 |
| IR drop <= 1% per level | 0.076% and 0.122% | R26, T37 |
| Partition utilization 52% +- 2, spares included | 52.3% | `make floorplan-verdict` |
| Scan, four-state, spares, ECO stops | pass | `make check-scan check-xprop check-spares eco-stops` |

Power, release 1.2 against release 1.3, flat, extracted wires, typical
corner (runs W1 and W14, milliwatts):

| Class | Idle, 1.2 | Idle, 1.3 | Workload, 1.2 | Workload, 1.3 |
|---|---|---|---|---|
| clock tree above the gates | 2.479 | 2.313 | 2.479 | 2.313 |
| clock gates | 0.680 | 0.531 | 5.858 | 5.867 |
| clock tree below the gates | 0.417 | 0.427 | 17.686 | 18.135 |
| flops | 1.507 | 1.443 | 16.976 | 16.940 |
| logic | 0.537 | 0.536 | 1.927 | 1.958 |
| repair and hold buffers | 0.326 | 0.357 | 3.937 | 3.972 |
| port buffers | 0.087 | 0.082 | 0.331 | 0.339 |
| spare cells | 0.005 | 0.005 | 0.898 | 0.106 |
| SRAMs (Liberty) | 0.000 | 0.000 | 11.966 | 11.966 |
| leakage | 0.032 | 0.032 | 0.032 | 0.033 |
| block | 6.070 | 5.727 | 62.091 | 61.629 |
| idle standard cells against the workload's | 12.1% | 11.5% | | |

The idle leakage at the slow corner (1.08 V, 125 C) is 0.146 mW in both
releases. The partitions' clock below the gates varies by up to 3.6 mW
between layouts of the same function, so the workload figures differ
within that spread.

The idle target of this release, 25% below release 1.2's 6.070 mW, is not
met: the candidate's layout draws 5.727 mW (5.7% below). Three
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
edge: the flops draw 1.44 mW of W14's idle power and the gates 0.53 mW.
The top's tree above its gates, which reaches about 100 free-running sinks
across 4.2 mm of the band 13 to 17 buffers deep to meet the partitions'
registers 1.5 ns behind their clock pins, draws 1.37 mW, as in release
1.2. A tree with its own trunk and balanced delay below the gates, which
the tree builder does not build, is what would remove most of the latter.

The candidate, commit 7bc3b65, was signed off from a fresh clone with an
empty `build/` (`make signoff SIGNOFF_ARGS=--record`). The partition passed
(R26: setup +0.937 ns, hold +0.079 ns, 19.55 mW). The top failed one item
of 22 in its clocks check and passed its other 28 checks (T37: setup
+0.072 ns, hold +0.047 ns, 104.14 mW): in the shift mode, the scan output
register of chain 7, `u_frame_fifo.level[3]`, sits behind the frame path's
gate, whose clock hangs on the clock port, and was clocked 1.687 ns before
the mean of the shift mode's port registers, over the 1.5 ns allowed.
Release 1.2's chain 7 ended on `u_frame_fifo.buffer[3]`. The scan stitching
now keeps every frame path flop off a chain's end (commit 0e88bc6), and
on its own top layout sign-off's timing group passed, the clocks check
with all 22 items (run T41: shift-mode port skew 0.292 ns, setup +0.643 ns,
hold +0.051 ns). Still to run for release 1.3: one clean `make signoff
SIGNOFF_ARGS=--record` at the fixed commit, then the ECO trials on its
layouts, `make release` and `make handoff`. The ECO trials on the
candidate's layouts are in the run record: the partition's hold buffer
passed (R28), the register copy failed only its record on power (R29),
the top's ID change failed T37's clocks item (T40), and the top's hold
buffer ran its ECO stage but was not signed off.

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
- The partition's models read the time-stamp drops up to 0.095 ns worse
  than flat timing for setup (`u_part0/ts_drop[44]`), and up to 0.086 ns
  better for hold (`u_part0/ts_drop[184]`), R24 and T34 (the integration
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
- Release 1.3 is not signed off: its candidate's top failed one clocks
  item (T37), which commit 0e88bc6 fixes on its own layout (T41). A clean
  `make signoff SIGNOFF_ARGS=--record` at the fixed commit, the ECO trials
  on its layouts, `make release` and `make handoff` remain.
- A change that opens the partition's spare clock gate clocks all 42 spare
  flops again: the register-copy trial's partition read 19.959 mW at
  sign-off against the candidate's 19.549 mW, 0.02 mW over the record's
  2% tolerance, and failed its record check (R29).
- The block's idle power is 5.727 mW, 5.7% below release 1.2's 6.070 mW,
  against the 25% that release 1.3 aimed at, and its workload power 0.7%
  below, against an aim of 5% (run W14). What remains is the time base at
  work in the partitions' and receivers' registers and the top's clock
  tree above its gates (1.37 mW), which the tree builder makes 13 to 17
  buffers deep over the band; release 1.3's power record gives the
  attempts.
- The partitions' clock tree below the root gate drew from 10.7 to
  14.3 mW at the workload in layouts of the same function, so a workload
  change of less than about 1.5 mW is not resolved by one layout.
- The flat power check runs in OpenSTA, which reads the flops' internal
  power 43% higher than the layout tool's timer on the same files
  (tools/README.rst); sign-off's power check uses OpenSTA's engine.
- The top's slow-corner setup slack is +0.072 ns (T37), against +0.460
  ns in release 1.2, on the core reset's release to the frame FIFO's
  pointers behind the frame path's gate, whose clock hangs on the clock
  port. The top's global routing is close to its reserve: seven layouts of
  this release stopped with 1 to 17 gcell edges at the old reserve, each
  in another place.
- Once a change opens the partition's spare clock gate, all 42 of its
  spare flops are clocked again, as in release 1.2 (0.8 mW at the
  workload). The top's spare flops stay on their unit gates (0.07 mW).
  Spare flops are on no scan chain, so a spare flop that a change takes is
  not scanned.
- The ECO trials' frozen exceptions name nets of release 1.3's layouts, and
  the ID trial names synthesis's net `_03717_`, the register copy
  `_12182_`; a rebuilt layout needs them taken again from the stage's
  `eco.tsv` and `rerouted.txt`. The stage's retie of inputs that a change
  leaves open was not exercised by a trial.
- A top run without the partition's whole run in the same build counts
  the partitions at no power (run T30, 26.0 mW), so the top's figures are
  recorded in a whole `make signoff` (R26 and T37).
- The top's whole sign-off leaves the kit's extra DRC rules out, as
  sign-off allows above 10,000 cells. `make drc-extra-top` ran them on the release's top GDS
  alone (run T36, 862 rules, 0 markers, 85 minutes on four cores beside
  other runs).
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
| `make drc-extra-top` | the kit's extra DRC rules on the top as built, which its whole sign-off run leaves out (52 to 85 minutes) |
| `make check-docs` | the documents parse as reStructuredText |
| `make handoff` | the views of both levels from their final layouts, with a manifest, into build/handoff (listed in the integration notes) |
| `make handoff-timing` | the hand-off files timed in OpenROAD, each level and corner alone (the integration notes) |
| `make eco-trials`, `make eco-stops` | the metal-only changes in eco/ through the ECO stage, and the changes that it must refuse (eco/README.rst) |
| `make signoff-eco-eoc_partition`, `signoff-eco-top`, `signoff-eco-top-id` | sign-off of the ECO trials (runs/eco_trials.rst) |
| `make model` | the Murphi models (outside CI) |
| `make bench` | both testbenches in the simulator |

`build/` may be a link to a folder of your choice. doc/index.rst lists the
documents; runs/index.rst lists the runs.
