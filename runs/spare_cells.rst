Spare cells in both levels
==========================

Release 1.2 places groups of spare cells in both levels, as planned in the
specification ("Floorplan", "Spare cells"), so that a change of function can
be made in metal alone. The runs below built both levels to GDS with the
groups in, judged them with sign-off's logic and layout groups and its
timing items (runs R18 and T28), and ran the project's own checks. They
still timed with the platform's wire values; release 1.2's layouts, with the
spares and sign-off's parasitics, are in runs/release_1_2.rst.

Plan and placement
------------------

Each group holds two `sg13g2_sdfrbpq_1`, two each of `nand2_1`, `nor2_1` and
`inv_1`, one each of `mux2_1`, `xor2_1`, `a22oi_1`, `o21ai_1` and `buf_2`,
and four `sg13g2_tielo` for its 31 inputs (257.6 um2). The groups go in after
repair at the last placement of each level, at the median of the cells that
their unit's names match.

===============  ======  =====  =========  =============================
Level            Groups  Cells  Area       Share of the standard cells
===============  ======  =====  =========  =============================
eoc_partition    21      357    5,410 um2  1.42% of release 1.1's 381,759
tarazed_eoc      8       136    2,061 um2  0.42% of the band's 493,114
===============  ======  =====  =========  =============================

The partition's groups are `eoc0` to `eoc15` (at x = 51 to 1,535 um, y = 678
to 715 um, one under each column), `arbiter` (727, 523), `sorter0` to
`sorter2` (632, 369), (852, 318) and (1,019, 374), and `banks` (686, 265).
The top's are `rx0` to `rx3` (2,023, 256), (2,298, 156), (4,113, 171) and
(4,427, 236), `merge` (3,341, 335, fence merge_packer), `fifo0` and `fifo1`
(3,093, 36) and (3,549, 53, fence frame_fifo), and `regs` (1,111, 197, fence
registers). Each placement stage writes the full list to `spares.tsv` beside
its layout.

Area and utilization
--------------------

`make area-eoc_partition`, release 1.1 against release 1.2 (um2):

====================  ===========  ===========
Row                   Release 1.1  Release 1.2
====================  ===========  ===========
EOC units (16)        232,662      232,662
arbiter               21,691       21,691
sorter                97,597       97,597
other logic           5,853        5,853
ties                  3,796        3,796
repair buffers        20,160       20,160
spare groups          0            5,411
standard cells        381,759      387,169
utilization           51.8%        52.3%
====================  ===========  ===========

The partition's logic placed exactly as in release 1.1 up to the spares,
which come last. It stays inside 52 +- 2% and under the 53% aimed at. The
top band's cells went from 493,114 to 497,229 um2 (33.2% to 33.4% of the
band), the spares and a little more repair after legalizing them.

Timing and power
----------------

===================================  ===========  ===========
Figure (sign-off)                    Release 1.1  Release 1.2
===================================  ===========  ===========
partition setup slack, slow (ns)     +1.067       +1.055
partition hold slack, fast (ns)      +0.022       +0.004
partition workload power (mW)        18.74        19.79
partition clock power (mW)           5.52         6.34
top setup slack, slow (ns)           +0.225       +0.729
top hold slack, fast (ns)            +0.095       +0.091
===================================  ===========  ===========

The spares themselves draw 0.20 mW in the workload. The rest of the rise is
the clock tree, whose wire grew from 92,307 to 99,073 um and whose latency
rose by about 100 ps: the 42 spare flops hang on the root gate's net at 21
places, beside the units' own gates. A trial with each spare flop on the
net of its nearest inferred gate instead gave 19.12 mW, 5.85 mW of it in the
clock, and 94,688 um of tree wire. The root gate was kept (see the
specification), at 0.5 mW. At idle the root gate is closed, and
`make check-power` gives idle standard-cell power of 11.3% of the
workload's on the routed netlists (limit 15%).

What sign-off printed
---------------------

On the partition, `--only logic,layout` passed size, placement, structure,
grid, antenna, macros, crossings, equiv, rtl, power, routing and ir. The
structure check took the open outputs and tied inputs without any
`[[allow]]`, and the equivalence and RTL checks took the unmatched spare
flops without a setting. `--only timing` passed every item, with
"PASS constrained" for the clocked spare flops. The flow's own endpoint
check gave "flow-check: every endpoint is clocked and constrained", and the
equivalence check of the placed partition against the RTL ended
"Verdict: EQUIVALENT". On the top, `--only logic,layout` passed size,
structure, placement, grid, crossings, equiv, antenna, macros, rtl,
routing, power and ir, and `--only slack,electrical` passed both. The top's
own cells drew as much as in release 1.1 (clock 7.01 against 7.18 mW,
internal 19.67 against 19.65 mW). Its power figure, 25.68 mW against
100.8 mW, leaves out the partitions' own power, since no whole partition run
lay beside it.

The frozen check was tried in configurations under `build/`, with
`keep = ["base_layers", "pins", "pin_order", "outline", "ports"]` and the
partition's layers Metal1 to TopMetal1:

- started from a copy of the final layout, it refused to run:
  "error run: frozen.start is the final layout itself",
- started from release 1.1's routed layout, it failed, as it must for a new
  placement: "fail base_layers: 111696 changes" with cells_added=1763,
- started from a copy in which one spare (`spare_eoc3_inv_0`) had its input
  moved from its tie to a live net, it passed all 16 items with 0 changes.

The check compares shapes, so a change that takes a spare leaves base_layers
whole and shows only on the metal layers of its new wires. It needs no
exception for spares, and no 'tool:' row is needed.

Exclusions
----------

The floorplan check's scan items counted the spare flops, which are scan
flops off every chain:

    check: FAIL scan chains: 10 chains of 3681 flops, 46 scan flops outside them
    check: FAIL scan enable: 3681 of 3727 scan flops on scan_en

`scripts/check_floorplan.tcl` now leaves out flops named `spare_*`, with the
reason in the script, and passes. No other check needed an exclusion. The
gating share counts the spare flops as gated (partition 3,714 of 3,723 flops
placed, 99.8%; top 4,925 of 5,001, 98.5%), and the scan shift simulation
passes every chain of both levels, the spares being on none.

The other project checks passed as they stand: the idle power share above,
`make check-layout`, `check-skew` and `check-xprop` (placed netlists
included). `make check-spares` passed on both final layouts (357 spares in
21 groups and 136 in 8, each tie driving at most 8 pins), and fails, as the
fault run now requires, on a copy with one spare untied, resized or
removed.

Failed runs
-----------

The first top run gave the merge and the packer a group each, both in the
merge_packer fence over the frame FIFO's memories. Global routing stopped:

    route: global routing overflows on 1 edges

One horizontal gcell edge at (3,103, 403) um met its reserve (capacity 31,
usage 31), among the merge's nets and a leaf of the path clock. With one
group for both units the top routed with no edge at the reserve.

A later run cut wide units into bands of equal width rather than equal
count, which moved `fifo0` to the `level` registers at x = 2,575 um. The
top stopped after the repairs:

    route: the repairs' global routes overflow on 1 edges

The edge, at (2,491, 295) um by the memories' west corner, met its reserve
(capacity 27, usage 27). The bands of equal count were restored, and the
layouts rebuilt to the same figures as before.

Open points
-----------

- The frame FIFO's `level` registers (x = 2,531 um) are 560 um from `fifo0`,
  20 um beyond the 540 um reach, because the bands are cut by cell count.
  Bands of equal width reach them but stopped the top's routing.
- DRC and LVS, and the whole sign-off of either level, were not run on these
  layouts.
