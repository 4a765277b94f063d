Top closure runs
================

This record follows run T11 (Top port band runs) to the final top, T12.
T12 is T11's floorplan and routing with one stage added after routing, a
clock ECO on the routed layout, and the partition rebuilt from the final
RTL. Figures name their run; sign-off figures are in runs/signoff.csv.

Port-register skew
------------------

The project's skew check read the routed T11 top at the slow corner as::

    skew: core_clk    8.695     67      4     1.730     2.121     2.249     0.518     0.390     0.300  FAIL
    skew:   farthest from the mean: frame_taken$_DFF_PN0_

`frame_taken` captures `frame_ready` and sits alone on a branch of the
ungated `core_clk` tree, while the 64 frame data registers hang behind the
frame path's clock gate and a chain of delay cells. The tree stage balances
all of these against the mean arrival on wires estimated from placement, and
there the check read `frame_taken` 0.714 ns late. After routing it was
0.390 ns early. The estimate of the tree's wires, not its structure, put it
off, so the fix is made where the wires are real.

The new stage 8_eco reads the routed layout's port-register offsets from the
skew check itself, so that the stage and the check agree on the figure, and
puts delay cells beside the clock pin of each flop that is more than
0.15 ns early. It times the added delay on the stage's own wires and routes
the cells with the layout tool's routing of edits. In T12 it added::

    eco: u_counters.g_counter[18].low[0]$_DFF_PN0_ -0.244 ns from the mean, 1 delay cells add 0.131 ns
    eco: frame_taken$_DFF_PN0_ -0.390 ns from the mean, 2 delay cells add 0.295 ns
    eco: skew: core_clk    8.695     67      4     1.995     2.127     2.249     0.254     0.132     0.300  PASS

Routing stayed clean (0 violations, 0 antenna violations), and sign-off's
slack, electrical and clocks checks passed on the result with setup
+0.618 ns and hold +0.077 ns, as before.

=====================  ==============  ==============
Skew check, core_clk   T11             T12
=====================  ==============  ==============
slow, worst offset     0.390 ns FAIL   0.132 ns PASS
fast, worst offset     0.166 ns PASS   0.070 ns PASS
=====================  ==============  ==============

Metal3 area markers at partition pins
-------------------------------------

T11's record lists three M3.d markers in the merged GDS, each the Metal3
landing of a via just under a partition's north pin. On the rebuilt layout
the shapes at those places all belong to the partition: its own Metal2 wire
climbs through a Via2 to a Metal3 wire 1.2 um long and a Via3 to its pin's
Metal4, and the union on Metal3 is about 0.25 um2, above the 0.144 um2 rule.
The top draws only Metal4 there, 0.2 um into the pin. The partition's
abstract blocks Metal1 to Metal4 over its whole outline, so the top's router
cannot draw below the pins.

The layout targets check now holds the rule itself: it reads the top's GDS
and fails on any shape of the top on Metal1 to Metal3 inside a partition's
outline, beyond the partition's own pin shapes, which a wire that ends on a
Metal2 pin must overlap. T12 passes (388 top shapes touch an outline, all on
pins); the same layout with one Metal3 rectangle added inside partition 3
fails::

    layout:   keepout:   Metal3 (0) at (4910,1257.84;4911,1258.04)
    layout: FAIL partition keep-out: top shapes on Metal1 to Metal3 inside the partitions' outlines, beyond their pins, in build/tarazed_eoc/final/tarazed_eoc.gds

The extra rules of the kit's deck, run flat on a clip of sign-off's merged
GDS from x = 300 to 1,400 um and y = 1,200 um to the north edge (both T11
places of partition 0), drew no M3.d marker inside the partitions; its only
markers were where the clip cut shapes at y = 1,200 um. Why T11's whole run
drew the three markers was not found. The whole sign-off run of the final
layout gives the answer from the same report (below).

Global routing at the memories' corners
---------------------------------------

Each top run stops global routing only above 20 gcell edges at or over the
reserve. The congestion reports of T11 and of three trial runs put the
tightest area at x = 3,009 to 3,038 um, just above the low memory, in every
run::

    [INFO GRT-9011] Tightest area (3009.6, 345.6) (3038.4, 374.4) um: 118% of what detailed routing can fill

Four changes were tried, each for one run from the same netlist, and none
is kept:

==============================================  ====================  =====================  ==================
Trial                                           Edges at the reserve  Tightest area          Setup after route
                                                (first, after repair)
==============================================  ====================  =====================  ==================
T11 as built                                    2, 1                  3009-3038, 118%        +0.79 ns (router)
Merge cells padded by a site on each side       0, 1                  3009-3038, 115%        +0.36 ns (router)
Padding, and strips beside the memories' outer  2, 3                  3009-3038, 114%        +0.89 ns (router)
edges kept free down to their feet
Stacks of the TopMetal1 pair at x = 3,036.8 um  0, 0                  3024-3052, 117%        +0.77 ns (router)
taken out of the merge rows before routing
Stacks of every second TopMetal1 pair taken     0, 0                  3009-3038, 118%        +0.39 ns (router),
out of the merge rows in the grid stage                                                      -0.41 ns after the
                                                                                             ECO's hold repair
==============================================  ====================  =====================  ==================

The padding cut the merge rows' local fill from 60-80% to 35-60% between
x = 2,800 and 3,400 um, and the spot stayed where it was, so cell density
is not its cause. A TopMetal1 pair crosses the merge rows at x = 3,036.8 and
3,041.0 um, with a stack of vias down to every rail, where the head buses of
both sides meet the merge's comparison. Taking that one pair's stacks out
cleared both global routes, which places the cause there. Taking out every
second pair's stacks in the merge rows, so that their rails are fed every
160 um, cleared them too, but the grid change moved the whole placement:
the `frame_ready` input net ran 1 mm, and after the clock ECO and a hold
repair on the delayed registers the clock gates behind it missed setup by
0.41 ns. That trial was stopped there, and the grid is as in T11. The stop
stays at 20 edges, and detailed routing routes the spot with no violation in
every run.
