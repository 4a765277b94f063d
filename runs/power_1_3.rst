Release 1.3 power
=================

This record measures the block's power on its routed layouts with extracted
wires, for release 1.2 and for each layout of release 1.3's power work, and
gives the changes that stayed. Every figure comes from `make check-power`
(`scripts/idle_power.sh routed`) on the layouts named. It simulates the
whole block flat on the top bench's `workload` and `idle` runs, takes 3,000
cycles from the middle of each run's measuring window, and times the
routed netlists in OpenSTA at the typical corner (1.20 V, 25 C) with each
level's parasitics as sign-off extracts them, the partition's on all four
instances. The SRAMs count by their Liberty models. The simulation has no
cell delays, so glitch power is left out. The slow-corner leakage is the
idle activity's, at 1.08 V and 125 C; leakage does not depend on the wires.

Every run annotated all 407,031 to 413,379 pins with activity and every net
with a load with parasitics. Some 1,545 drivers have no wire, because
they drive no load: spare cells' outputs, unused SRAM outputs and ties, and
the unused low address bits. The check fails on a missing parasitics file
and on any net with a load left unannotated; with one loaded clock net cut
out of the top's parasitics it failed with "1 nets with loads and 0 drivers
partly without parasitics, first: clkbuf_0__00440_/X".

Release 1.2 as built (W1)
-------------------------

Release 1.2's layouts (R24 and T34), measured this way:

=====================================  ===========  ===========
Figure                                 Workload     Idle
=====================================  ===========  ===========
standard cells with wires              50.122 mW    6.066 mW
SRAMs (Liberty)                        11.969 mW    0.003 mW
block, typical corner                  62.091 mW    6.070 mW
idle cells against workload cells                   12.1%
leakage at the slow corner                          0.146 mW
=====================================  ===========  ===========

The idle share is 12.1%, under the specification's 15%, so release 1.2 met
that target on its layouts; the unannotated check had read 11.3%. Of the
slow-corner leakage, the partitions' cells give 0.095 mW, their SRAMs
0.015 mW, the top's cells 0.032 mW and its SRAMs 0.004 mW.

By level and class, in milliwatts (a cell's switching power is that of the
net it drives, wire included; logic joins the clock domain of the
registers that it feeds):

===================  ==========  ==========  ==========
Class (workload)            top  partitions       block
===================  ==========  ==========  ==========
clock to gates            1.374       1.105       2.479
clock gates               1.507       4.352       5.858
clock below gates         4.655      13.031      17.686
flops                     6.647      10.329      16.976
logic                     0.690       1.237       1.927
repair and hold           2.863       1.074       3.937
port buffers              0.138       0.193       0.331
spares                    0.074       0.824       0.898
SRAMs                    10.411       1.555      11.966
leakage                   0.008       0.024       0.032
total                    28.366      33.725      62.091
domain core              27.895      33.478      61.373
domain axi                0.089       0.000       0.089
domain ts                 0.112       0.000       0.112
domain none               0.270       0.247       0.517
===================  ==========  ==========  ==========

===================  ==========  ==========  ==========
Class (idle)                top  partitions       block
===================  ==========  ==========  ==========
clock to gates            1.374       1.105       2.479
clock gates               0.177       0.503       0.680
clock below gates         0.183       0.234       0.417
flops                     0.631       0.876       1.507
logic                     0.059       0.478       0.537
repair and hold           0.187       0.139       0.326
port buffers              0.030       0.056       0.087
spares                    0.005       0.000       0.005
SRAMs                     0.000       0.000       0.000
leakage                   0.008       0.024       0.032
total                     2.655       3.414       6.070
domain core               2.352       3.267       5.618
domain axi                0.087       0.000       0.087
domain ts                 0.111       0.000       0.111
domain none               0.106       0.148       0.254
===================  ==========  ==========  ==========

The ten cells that draw most at idle are all buffers of the top's clock
tree above its gates: `clkbuf_1_0_0_core_clk` (0.062 mW, `sg13g2_buf_16`),
`clkbuf_3_0_0_core_clk` (0.052), `clkbuf_3_1_0_core_clk` (0.040),
`clkbuf_6_2_0_core_clk` (0.036), `clkbuf_6_0__f_core_clk` (0.035),
`clkbuf_14_3__f_core_clk` (0.034, `buf_8`), `clkbuf_9_1_0_core_clk`
(0.032), `clkbuf_0_core_clk` (0.032), `clkbuf_6_1_0_core_clk` (0.031) and
`clkbuf_leaf_13_core_clk` (0.031). At the workload the frame FIFO's two
SRAMs draw 5.21 mW each.

Where the idle power goes
-------------------------

Two fifths of the idle power is the clock tree above the gates, where the
clock never stops. In a partition the root gate hangs on the clock pin, but
the sorter's free-running region (45 inferred gates and 9 flops over
360 x 570 um) stood 7 to 10 buffers deep behind 22 buffers, 13 of them
`buf_8`, because the tree builder balanced it against the root gate's
branch: 0.28 mW a partition. 24 of those 45 gates were the look-ahead's,
whose enables stay low at idle, and each gate's clock pin drew 1.8 uW. At
the top, the receivers' promise registers, the time-stamp synchronizer,
the merge's free registers and their 39 inferred gates are spread over
4.2 mm of the band and stood 13 to 17 buffers deep, against 6 for the
partitions' pins, since they must meet the partitions' registers, 1.5 ns
behind the partitions' pins: 119 buffers and 3.15 pF of wire drew
1.37 mW.

The flops' 1.51 mW at idle is the time base at work: each partition's
`time_now` copy and its sorter's closing and drain pointers and
`sort_done` load at each tick or bin (0.87 mW in all), the receivers'
promise registers at the top follow them (0.25 mW), and the time-stamp
synchronizer's 42 flops run on every edge (0.19 mW). These are the
function at idle. The time-stamp domain draws 0.11 mW and the AXI4-Lite
clock 0.09 mW.

Attempts
--------

Each attempt changed one thing on release 1.2's sources, was built to GDS
and measured as above. Two tops did not reach the detailed router, so their
partitions were measured with the top of W7, whose partition ports and
pins are the same.

=====  ==============================================  ========  ========  =====  =========================================
Run    Change                                          Idle mW   Work mW   Share  Result
=====  ==============================================  ========  ========  =====  =========================================
W1     release 1.2                                     6.070     62.091    12.1%  baseline
W2     partition tree without `buf_16`                 6.882     63.668    13.3%  worse: 1.71 mW above the gates, more
                                                                                  levels of `buf_8`
--     partition tree of `buf_1` to `buf_4`            --        --        --     latency 2.64 to 2.76 ns; the top missed
                                                                                  hold by 1.92 ns at global routing
W3     W2, top's sinks behind one buffer at the pin    6.952     63.594    13.5%  worse: the tree builder kept the band's
                                                                                  depth below the buffer
--     top's sinks behind two delay cells              --        --        --     the band's tree alone reached 4.19 ns;
                                                                                  8 delay cells a partition pin, and
                                                                                  global routing stopped
W4     partition's free sinks behind one buffer        6.068     61.860    12.2%  no change above the gates
W5     a delay cell below each free-running gate       6.746     64.074    12.9%  worse: the root gate's branch was then
                                                                                  padded instead
W6     partition's free sinks behind `dlygate4sd3_1`   6.113     61.774    12.3%  no change above the gates
--     the same behind `dlygate4sd1_1`                 --        --        --     global routing of the top stopped
W7     the look-ahead behind its own gate              5.688     63.220    11.1%  kept: 0.33 mW less above the gates and
                                                                                  0.15 mW in gates
W8     each receiver's promise chain behind one gate   6.530     62.389    12.9%  worse: the chain's flops load three
                                                                                  cycles a change instead of one
W9     W7, free-running gates beside the root gate     5.608     62.604    11.1%  partitions only, with W7's top; the
                                                                                  free flops kept the tree's spread
W10    W9 with the free-running flops too              5.522     61.994    11.0%  partitions only, with W7's top
W11    spare flops behind spare clock gates            5.925     58.635    12.7%  kept: spares 0.90 to 0.08 mW at the
                                                                                  workload
W12    W7 and W11                                      5.634     59.686    11.8%  candidate
W13    W12 and W10                                     5.613     61.896    11.2%  0.02 mW less at idle, noise at the
                                                                                  workload; left out
W14    W7, W11, the top's spare flops on their         5.727     61.629    11.5%  the candidate's layouts (R26, T37)
       unit gates and brought to their registers'
       clock, the top's routing reserves of 0.5 and
       0.15
W15    W14 with the scan stitching of 0e88bc6 and the  5.299     60.562    10.9%  the release's layouts (R30, T48)
       look-ahead's mend
=====  ==============================================  ========  ========  =====  =========================================

The partitions' clock below the gates at the workload varied from 10.7 to
14.3 mW between layouts of the same function, so a workload change under
about 1.5 mW is not resolved by one layout.

Recovery
--------

The release's layouts (runs R30 and T48, measured as W15) keep the
look-ahead's gate and the partition's spare clock gate. The top keeps its
spare flops on their unit gates, where they drew 0.07 mW, since its own
spare gates took the merge's and the FIFO's spare flops off their units'
clock (the design review, 46), and its clock tree stage brings every spare
flop to the clock of the registers it serves. The top's global routing
keeps 0.5 of Metal2 and 0.15 of Metal3 in reserve, since seven layouts of
this work stopped at the old reserve.

=================================  ==========  ==========  ==================
Target                             Release     Release     Result
                                   1.2 (W1)    1.3 (W15)
=================================  ==========  ==========  ==================
idle cells against the workload's  12.1%       10.9%       met (at most 15%)
block at idle, typical corner      6.070 mW    5.299 mW    -12.7%, missed
                                                           (at least -25%)
block at the workload              62.091 mW   60.562 mW   -2.5%, met (not
                                                           above); 5% aim
                                                           missed
idle leakage, slow corner          0.146 mW    0.144 mW    for the cooling
=================================  ==========  ==========  ==================

The class tables below compare release 1.2 with the candidate's layouts
(W14), from which the release's differ in the top's scan chains and the
look-ahead's one changed bit. The release's own layouts draw 5.299 mW at
idle: 1.936 mW in the clock trees above the gates (1.215 mW at the top,
0.721 mW in the partitions) against W14's 2.313 mW, with every other class
within 0.04 mW of W14's. The trees above the gates are built anew with
each layout, and this difference is of the same kind as the spread of the
partitions' clock below the gates noted above.

By class, in milliwatts:

===================  ==========  ==========  ==========
Class (idle)           1.2 (W1)   1.3 (W14)      Change
===================  ==========  ==========  ==========
clock to gates            2.479       2.313      -0.166
clock gates               0.680       0.531      -0.149
clock below gates         0.417       0.427      +0.010
flops                     1.507       1.443      -0.064
logic                     0.537       0.536      -0.001
repair and hold           0.326       0.357      +0.031
port buffers              0.087       0.082      -0.004
spares                    0.005       0.005      +0.000
SRAMs                     0.000       0.000      +0.000
leakage                   0.032       0.032      +0.000
total                     6.070       5.727      -0.343
domain core               5.618       5.247      -0.372
domain axi                0.087       0.085      -0.002
domain ts                 0.111       0.137      +0.027
domain none               0.254       0.258      +0.004
===================  ==========  ==========  ==========

===================  ==========  ==========  ==========
Class (workload)       1.2 (W1)   1.3 (W14)      Change
===================  ==========  ==========  ==========
clock to gates            2.479       2.313      -0.166
clock gates               5.858       5.867      +0.009
clock below gates        17.686      18.135      +0.450
flops                    16.976      16.940      -0.036
logic                     1.927       1.958      +0.032
repair and hold           3.937       3.972      +0.035
port buffers              0.331       0.339      +0.008
spares                    0.898       0.106      -0.792
SRAMs                    11.966      11.966      +0.000
leakage                   0.032       0.033      +0.000
total                    62.091      61.629      -0.461
domain core              61.373      60.870      -0.504
domain axi                0.089       0.087      -0.002
domain ts                 0.112       0.138      +0.027
domain none               0.517       0.535      +0.018
===================  ==========  ==========  ==========

Between the two, the look-ahead's gate took 0.15 mW out of the
partitions' gates and 0.17 mW out of the tree above the gates at idle. The
spare clock gate took 0.79 mW out of the spares at the workload. The
partitions' clock below the gates rose by 0.45 mW at the workload, within
the spread between layouts noted above, and the top's tree above the gates
stayed at 1.37 mW. The time-stamp domain's 0.03 mW rise is the layout's:
its logic is unchanged.

The idle target is missed by 1.17 mW. What remains at idle, by level:

===================  ==========  ==========  ==========
Class (idle)                top  partitions       block
===================  ==========  ==========  ==========
clock to gates            1.367       0.946       2.313
clock gates               0.177       0.354       0.531
clock below gates         0.175       0.252       0.427
flops                     0.634       0.809       1.443
logic                     0.057       0.479       0.536
repair and hold           0.168       0.189       0.357
port buffers              0.030       0.052       0.082
spares                    0.005       0.000       0.005
SRAMs                     0.000       0.000       0.000
leakage                   0.008       0.024       0.032
total                     2.622       3.105       5.727
domain core               2.292       2.955       5.247
domain axi                0.085       0.000       0.085
domain ts                 0.137       0.000       0.137
domain none               0.107       0.151       0.258
===================  ==========  ==========  ==========

Of the 5.73 mW, the top's tree above its gates draws 1.37 mW and the
partitions' 0.95 mW, the flops 1.44 mW, most of them the time base's
registers, which follow `time_now` at idle by function, and the gates
0.53 mW. The top's tree reaches about 100 free-running sinks spread over
4.2 mm of the band at the partitions' insertion delay of 1.5 ns, 13 to 17
buffers deep. Attempt W3 and the stopped delay-chain run showed that the
tree builder keeps that depth whatever sits at the root, so a trunk of its
own, with the balancing delay below the gates, is what would remove most of
it.
