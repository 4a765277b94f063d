Runs
====

Every run that decided something is listed here, failed ones too, with the
record that describes it. Slacks are at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty; hold is at the fast corner.
A dash means the stage did not reach that figure.

Layout runs
-----------

======  ===============  ======================  ==========  ========  =========  =================  ======  ===================  ===========================
Run     Level            Stage reached           WNS (ns)    TNS (ns)  Hold (ns)  Overflow           DRC     Area, utilization    Record
======  ===============  ======================  ==========  ========  =========  =================  ======  ===================  ===========================
S1      both             synthesis (depth 2)     +0.20       0         --         --                 --      see record           synthesis.rst
S2      eoc_partition    synthesis, depth 1-3    +0.12       0         --         --                 --      14,069 cells         synthesis.rst
P1      eoc_partition    placement (depth 2)     +0.91       0         --         --                 --      52.5%                eoc_partition_place.rst
P2      eoc_partition    placement (depth 3)     +0.52       0         --         --                 --      52.7%                eoc_partition_place.rst
T1      tarazed_eoc      placement               +0.459      0         --         5,200 gcells       --      band 41.2%           tarazed_eoc_place.rst
R1      eoc_partition    sign-off, port buffers  +1.006      0         +0.037     0                  0       54%                  eoc_partition_route.rst
R2      eoc_partition    sign-off                +1.140      0         +0.031     0                  0       55%                  eoc_partition_route.rst
R3      eoc_partition    sign-off, all but       +1.064      0         +0.039     0                  0       54.4%                eoc_partition_route.rst
                         the figure record  
R4      eoc_partition    SIGNOFF PASS            +1.024      0         +0.043     0                  0       55.3%                eoc_partition_route.rst
T2      tarazed_eoc      clock tree              +0.56       0         -0.10      1 gcell, 1 track   --      band 383 um          tarazed_eoc_route.rst
T3      tarazed_eoc      GDS, whole sign-off     see record  0         -0.027     0                  --      band 383 um          tarazed_eoc_route.rst
                         on a stale netlist  
T4      tarazed_eoc      GDS, timing sign-off    +0.433      0         +0.014     0                  --      band 383 um          tarazed_eoc_route.rst
T5      tarazed_eoc      GDS, whole sign-off     +0.433      0         +0.014     0                  record  band 383 um          tarazed_eoc_route.rst, run 6
T6      tarazed_eoc      GDS, slack and          +0.454      0         +0.022     0                  --      band 383 um          tarazed_eoc_route.rst, run 7
                         electrical only  
T7      tarazed_eoc      global route, stopped   -3.10       --        --         230 tracks         --      band 33.7%           tarazed_eoc_port_band.rst
T8      tarazed_eoc      GDS, port band,         +0.488      0         +0.068     0                  0       band 33.4%           tarazed_eoc_port_band.rst
                         slack and electrical  
T9      tarazed_eoc      GDS, sign-off subset    +0.45       0         +0.07      9 edges at         0       band 33.7%           tarazed_eoc_port_band.rst
                                                                                  the reserve 
T10     tarazed_eoc      GDS, whole sign-off     +0.79       0         +0.08      2 edges at         0       band 33.4%           tarazed_eoc_port_band.rst
                                                                                  the reserve 
T11     tarazed_eoc      GDS, whole sign-off     +0.618      0         +0.077     2 edges at         3       band 33.4%           tarazed_eoc_port_band.rst
                                                                                  the reserve 
R5      eoc_partition    GDS, whole sign-off     +0.948      0         +0.073     0                  0       55.4%                runs/signoff.csv
R6      eoc_partition    GDS, whole sign-off     +1.093      0         +0.088     0                  0       54.4% placed         tarazed_eoc_closure.rst
                         (SIGNOFF PASS)  
T12     tarazed_eoc      GDS with ECO, whole     +0.499      0         +0.026     0, then 1 edge     4,952   band 33.4%           tarazed_eoc_closure.rst
                         sign-off, DRC failed                                     at the reserve     FEOL 
R7      eoc_partition    GDS, whole sign-off     +1.077      0         +0.065     0                  0       54.4% placed         tarazed_eoc_closure.rst
                         (make signoff), PASS  
T13     tarazed_eoc      GDS with ECO, whole     +0.353      0         +0.088     0, then over       0       band 33.4%           tarazed_eoc_closure.rst
                         sign-off (make                                           the reserve 
                         signoff), PASS                                           after repair 
T14     tarazed_eoc      GDS on the new models,  -0.033      --        -0.116     --                 --      band 33.4%           release_1_0_1.rst
                         timing items, failed
T15     tarazed_eoc      T14 with the skew       -0.033      -0.105    +0.088     --                 --      band 33.4%           release_1_0_1.rst
                         check on wires, failed
T16     tarazed_eoc      tree built again,       -0.738      -39.54    +0.045     --                 --      band 33.4%           release_1_0_1.rst
                         timing items, failed
T17     tarazed_eoc      tree without timing,    +0.136      0         +0.096     --                 --      band 33.4%           release_1_0_1.rst
                         one pin over 300 fF
T18     tarazed_eoc      tree without buf_1,     +0.305      0         +0.077     --                 --      band 33.4%           release_1_0_1.rst
                         timing items pass
R8      eoc_partition    GDS, whole sign-off     +1.077      0         +0.065     0                  0       54.4% placed         release_1_0_1.rst
                         (make signoff), PASS
T19     tarazed_eoc      GDS with ECO, whole     +0.305      0         +0.077     0                  0       band 33.4%           release_1_0_1.rst
                         sign-off, PASS; make
                         signoff stopped at a
                         project check
R9      eoc_partition    GDS, whole sign-off     +1.077      0         +0.065     0                  0       54.4% placed         release_1_0_1.rst
                         (make signoff), PASS
T20     tarazed_eoc      GDS with ECO, whole     +0.305      0         +0.077     0                  0       band 33.4%           release_1_0_1.rst
                         sign-off (make
                         signoff), PASS
T21     tarazed_eoc      DRC alone on T20's      --          --        --         --                 0       band 33.4%           release_1_0_1.rst
                         GDS, the kit's extra
                         rules on, PASS
S3      eoc_partition    synthesis trials of     -0.85       -138      --         --                 --      16,173 cells         eoc_partition_area.rst
                         the EOC stage 1
R10     eoc_partition    GDS, ties shared,       +1.19       0         --         0                  --      52.2% placed         eoc_partition_area.rst
                         undone by the tree
R11     eoc_partition    placement, ties one     +1.08       0         --         --                 --      52.4% placed         eoc_partition_area.rst
                         a pin
R12     eoc_partition    GDS, sign-off slack     +1.056      0         +0.043     0                  --      51.7% placed         eoc_partition_area.rst
                         and electrical, failed                                                               on 219 rows
R13     eoc_partition    GDS, sign-off slack     +1.113      0         +0.037     0                  --      51.8% placed         eoc_partition_area.rst
                         and electrical, PASS                                                                 on 219 rows
R14     eoc_partition    GDS on 222 rows,        +1.08       0         +0.06      0                  --      51.8% placed         eoc_partition_area.rst
                         router's timing
T22     tarazed_eoc      GDS on R14's models,    +0.051      0         +0.029     let through        --      band 33.4%           release_1_1.rst
                         slack and electrical
T23     tarazed_eoc      GDS with the grid       +0.225      0         +0.095     0                  --      band 33.4%           release_1_1.rst
                         rule, the stop at 0
                         and the kit's via
                         resistance; slack,
                         electrical, IR, clocks
R15     eoc_partition    GDS, whole sign-off     +1.067      0         +0.022     0                  0       51.8% placed         release_1_1.rst
                         with --record, PASS
T24     tarazed_eoc      GDS with the antenna    +0.225      0         +0.095     0                  --      band 33.4%           release_1_1.rst
                         fix, figure checks
                         with --record
R16     eoc_partition    GDS, whole sign-off     +1.067      0         +0.022     0                  0       51.8% placed         release_1_1.rst
                         (make signoff), PASS
T25     tarazed_eoc      GDS, whole sign-off     +0.225      0         +0.095     0                  0       band 33.4%           release_1_1.rst
                         (make signoff), PASS
T26     tarazed_eoc      DRC alone on T25's      --          --        --         --                 0       band 33.4%           release_1_1.rst
                         GDS, the kit's extra
                         rules on, PASS
R17     eoc_partition    GDS on sign-off's       +0.801      0         +0.088     0                  --      51.8% placed         router_parasitics.rst
                         parasitics, slack
T27     tarazed_eoc      GDS on R17's models,    +0.010      0         +0.059     0                  --      --                   router_parasitics.rst
                         slack
R18     eoc_partition    GDS with spares,        +1.055      0         +0.004     0                  --      52.3% placed         spare_cells.rst
                         logic, layout and
                         timing groups
T28     tarazed_eoc      GDS with spares,        +0.729      0         +0.091     0                  --      band 33.4%           spare_cells.rst
                         logic, layout, slack
                         and electrical
R19     eoc_partition    GDS with spares and     +1.071      0         +0.077     0                  --      52.3% placed         release_1_2.rst
                         sign-off's parasitics,
                         slack and electrical
T29     tarazed_eoc      GDS on R19's models,    +0.713      0         +0.081     0                  --      --                   release_1_2.rst
                         slack and electrical
R20     eoc_partition    GDS, whole sign-off     +1.071      0         +0.077     0                  0       52.3% placed         release_1_2.rst
                         with --record, PASS
T30     tarazed_eoc      GDS on views of         +0.460      0         +0.088     0                  --      band 33.8%           release_1_2.rst
                         sign-off's extraction,
                         figure checks with
                         --record
R21     eoc_partition    ECO hold buffer on      +1.071      0         +0.084     0                  0       52.3% placed         eco_trials.rst
                         R20's layout, whole
                         sign-off, PASS
R22     eoc_partition    GDS, whole sign-off     +1.071      0         +0.077     0                  0       52.3% placed         release_1_2.rst
                         (make signoff,
                         --record), PASS
T31     tarazed_eoc      GDS, whole sign-off     +0.460      0         +0.088     0                  0       band 33.8%           release_1_2.rst
                         (make signoff,
                         --record), PASS
R23     eoc_partition    ECO hold buffer on      +1.071      0         +0.084     0                  0       52.3% placed         eco_trials.rst
                         R22's layout, whole
                         sign-off, PASS
T32     tarazed_eoc      ECO hold buffer on      +0.460      0         +0.089     0                  0       band 33.8%           eco_trials.rst
                         T31's layout, whole
                         sign-off, PASS
T33     tarazed_eoc      ECO ID change on        +0.415      0         +0.088     0                  0       band 33.8%           eco_trials.rst
                         T31's layout, equiv,
                         frozen, timing, layout
                         and decks, PASS
R24     eoc_partition    GDS, whole sign-off     +1.071      0         +0.077     0                  0       52.3% placed         release_1_2.rst
                         (make signoff at the
                         release commit), PASS
T34     tarazed_eoc      GDS, whole sign-off     +0.460      0         +0.088     0                  0       band 33.8%           release_1_2.rst
                         (make signoff at the
                         release commit), PASS
R25     eoc_partition    release bars on R24's   +1.071      0         +0.077     0                  0       52.3% placed         release_1_2.rst
                         layout (make
                         release), PASS
T35     tarazed_eoc      release bars on T34's   +0.460      0         +0.088     0                  0       band 33.8%           release_1_2.rst
                         layout (make
                         release), PASS
T36     tarazed_eoc      DRC alone on T34's      --          --        --         --                 0       band 33.8%           release_1_2.rst
                         GDS, the kit's extra
                         rules on, PASS
R26     eoc_partition    GDS, whole sign-off     +0.937      0         +0.079     0                  0       52.3% placed         release_1_3.rst
                         (make signoff,
                         --record), PASS
T37     tarazed_eoc      GDS, whole sign-off     +0.072      0         +0.047     0                  0       band 33.8%           release_1_3.rst
                         (make signoff,
                         --record), FAIL on
                         one clocks item
R28     eoc_partition    ECO hold buffer on      +0.937      0         +0.082     0                  0       52.3% placed         release_1_3.rst
                         R26's layout, whole
                         sign-off, PASS
R29     eoc_partition    ECO register copy on    +0.936      0         +0.079     0                  0       52.3% placed         release_1_3.rst
                         R26's layout, whole
                         sign-off, FAIL on the
                         record (power)
T40     tarazed_eoc      ECO ID change on        +0.072      0         +0.047     0                  0       band 33.8%           release_1_3.rst
                         T37's layout, equiv,
                         frozen, timing, layout
                         and decks, FAIL on
                         T37's clocks item and
                         an unjudged partition
T41     tarazed_eoc      timing group on the     +0.643      0         +0.051     0                  --      band 33.8%           release_1_3.rst
                         layout of 0e88bc6,
                         PASS
T42     tarazed_eoc      global route after      -0.03       -0.05     -0.01      4 edges at the     --      band 34.0%           release_1_3.rst
                         the tree, f581089                                        reserve (Metal5)
                         (both mends), stopped
T43     tarazed_eoc      as T42, no Metal5       +0.01       0         -0.00      2 edges at the     --      band 34.0%           release_1_3.rst
                         reserve, stopped                                         reserve (Metal3)
T44     tarazed_eoc      routability-driven      +0.17       0         +0.03      1 edge after the   --      band 33.6%           release_1_3.rst
                         placement, stopped                                       repairs
                         after the repairs
T45     tarazed_eoc      GDS, T42 with the       +0.349      0         +0.086     0                  0       band 34.0%           release_1_3.rst
                         merge rows' stacks
                         thinned; grid, slack,
                         electrical, routing,
                         clocks and ir PASS
T46     tarazed_eoc      routed, e0137be with    +0.45       0         +0.09      0                  0       band 34.0%           release_1_3.rst
                         T45's thinning
T47     tarazed_eoc      GDS, e0137be; slack,    +0.241      0         +0.058     0                  0       band 34.0%           release_1_3.rst
                         electrical, routing
                         and clocks PASS
R30     eoc_partition    GDS, whole sign-off     +1.108      0         +0.071     0                  0       52.3% placed         release_1_3.rst
                         of release 1.3 (make
                         signoff, --record),
                         PASS
T48     tarazed_eoc      GDS, whole sign-off     +0.241      0         +0.058     0                  0       band 34.0%           release_1_3.rst
                         of release 1.3 (make
                         signoff, --record),
                         PASS
R31     eoc_partition    release bars on R30's   +1.108      0         +0.071     0                  0       52.3% placed         release_1_3.rst
                         layout, PASS
T49     tarazed_eoc      release bars on T48's   +0.241      0         +0.058     0                  0       band 34.0%           release_1_3.rst
                         layout, PASS
T50     tarazed_eoc      the kit's extra DRC     --          --        --         --                 0       band 34.0%           release_1_3.rst
                         rules alone on T48's
                         GDS, PASS
T51     tarazed_eoc      global route after      -0.03       -0.05     -0.01      4 edges at the     --      band 34.0%           release_1_4.rst
                         the tree, 5811d97                                        reserve (Metal5)
                         (counter mend),
                         stopped, as T42
T52     tarazed_eoc      placement, merge        --          --        --         --                 --      --                   release_1_4.rst
                         rows' cap in the
                         floorplan; stopped at
                         legalizing
T53     tarazed_eoc      tree, cap at global     --          --        --         --                 --      band 34.0%           release_1_4.rst
                         placement only;
                         stopped at rx1's
                         spare flops
T54     tarazed_eoc      routed, T53 with late   +0.355      0         +0.091     0                  0       band 34.0%           release_1_4.rst
                         spare flops delayed
R32     eoc_partition    GDS, whole sign-off     +1.108      0         +0.071     0                  0       52.3% placed         release_1_4.rst
                         of 8f14710 (make
                         signoff, --record),
                         PASS
T55     tarazed_eoc      GDS, whole sign-off     +0.354      0         +0.080     0                  0       band 34.0%           release_1_4.rst
                         of 8f14710; clocks
                         FAIL (spare flop
                         clock slew 215.94 ps)
T56     tarazed_eoc      routed, T54's           +0.662      0         +0.091     0                  0       band 34.0%           release_1_4.rst
                         placement with the
                         spare flops' slew
                         bound (775a5ad)
R33     eoc_partition    GDS, whole sign-off     +1.108      0         +0.071     0                  0       52.3% placed         release_1_4.rst
                         of 775a5ad (make
                         signoff, --record),
                         PASS
T57     tarazed_eoc      GDS, whole sign-off     +0.663      0         +0.067     0                  0       band 34.0%           release_1_4.rst
                         of 775a5ad, PASS;
                         make check-skew FAIL
                         (spare flop 0.030 ns
                         out)
T58     tarazed_eoc      GDS, T54's placement    +0.500      0         +0.089     0                  0       band 34.0%           release_1_4.rst
                         with every spare flop
                         brought into range
                         (3912237); make
                         check-skew PASS
R34     eoc_partition    GDS, whole sign-off     +1.108      0         +0.071     0                  0       52.3% placed         release_1_4.rst
                         of 3912237 (make
                         signoff, --record),
                         PASS
T59     tarazed_eoc      GDS, whole sign-off     +0.501      0         +0.061     0                  0       band 34.0%           release_1_4.rst
                         of 3912237; clocks
                         FAIL (shift port skew
                         1.533 ns at
                         path_open)
R35     eoc_partition    release bars on R34's   +1.108      0         +0.071     0                  0       52.3% placed         release_1_4.rst
                         layout, PASS
T61     tarazed_eoc      release bars on T59's   +0.501      0         +0.061     0                  0       band 34.0%           release_1_4.rst
                         layout; clocks FAIL,
                         as T59; stopped
                         before its verdict
T62     tarazed_eoc      GDS, chain 7 off        +0.587      0         +0.055     0                  0       band 34.0%           release_1_4.rst
                         path_open and the
                         routed ECO judged on
                         every port flop;
                         sign-off PASS but its
                         record (no --record)
R36     eoc_partition    GDS, whole sign-off     +1.108      0         +0.071     0                  0       52.3% placed         release_1_4.rst
                         of 54b82da, release
                         1.4 (make signoff,
                         --record), PASS
T63     tarazed_eoc      GDS, whole sign-off     +0.587      0         +0.055     0                  0       band 34.0%           release_1_4.rst
                         of 54b82da, release
                         1.4, PASS
T64     tarazed_eoc      the kit's extra DRC     --          --        --         --                 0       band 34.0%           release_1_4.rst
                         rules alone on T62's
                         GDS (T63's DEF), PASS
R37     eoc_partition    release bars on R36's   +1.108      0         +0.071     0                  0       52.3% placed         release_1_4.rst
                         layout, PASS
T65     tarazed_eoc      release bars on T63's   +0.587      0         +0.055     0                  0       band 34.0%           release_1_4.rst
                         layout, PASS
======  ===============  ======================  ==========  ========  =========  =================  ======  ===================  ===========================

Power runs
----------

W1 to W17 are `make check-power` on routed layouts: release 1.2's (W1),
each attempt of release 1.3's power work (W2 to W13), release 1.3's
candidate (W14), release 1.3 (W15, in its `make signoff`), release 1.4's
candidate at commit 775a5ad (W16, in its `make signoff`) and release 1.4
(W17, in its `make signoff`). Each layout
was built to GDS on its own build; none of W2 to W13 was signed off. Release 1.3's power record lists each with its
idle and workload power and idle share.

=====  ================================================  ==========  ==========  =====
Run    Layout                                            Idle (mW)   Work (mW)   Share
=====  ================================================  ==========  ==========  =====
W1     release 1.2 (R24 and T34)                         6.070       62.091      12.1%
W7     the look-ahead behind its own gate                5.688       63.220      11.1%
W11    spare flops behind spare clock gates              5.925       58.635      12.7%
W12    W7 and W11                                        5.634       59.686      11.8%
W14    release 1.3's candidate (R26 and T37)             5.727       61.629      11.5%
W15    release 1.3 (R30 and T48)                         5.299       60.562      10.9%
W16    775a5ad (R33 and T57)                             5.665       61.602      11.4%
W17    release 1.4 (R36 and T63)                         5.598       61.674      11.3%
=====  ================================================  ==========  ==========  =====

Functional runs
---------------

===========================  =======================================================  =========================
Run                          Result                                                   Record
===========================  =======================================================  =========================
Murphi, release and merge    clean, 10,181,528 states; nine broken variants caught     doc/models.rst
Murphi, sorter pipeline      clean, 3,675,200 states with the look-ahead; ten         doc/models.rst
                             broken variants caught
Partition bench, 12 runs     pass; sort 115.0 Mhit/s, latency 3, capacity 1,024       sign-off R9
Top bench, 12 runs           pass; workload 114.93 Mhit/s, overload 114.93 (seeds     sign-off T20
                             1 to 3); late hits predicted exactly; the review run
                             holds the second review's cases
Top bench, stall run         pass on the released RTL; 1,168 words, each delivered    tarazed_eoc_bench_accounting.rst
                             once or dropped and counted by cause; three broken
                             sorter copies caught
Partition mutants            30 of 30 and 20 of 20 caught                             sign-off R9
Top mutants                  28 of 30 and 18 of 20 caught; survivors 0 (see           sign-off T20
                             release_1_0_1.rst), 23, 91 and 95 proved equivalent
Top mutant proofs            23, 95 and the always-loaded sort_done proved on the     tools/README.rst
                             current RTL; 91 undecided in the equivalence checker
                             (687 s, then 1,943 s), proved by induction in 345 s;
                             its control on a free time base refused
Gate-level runs, top         24 of 24 pass on both netlists from three seeds and      sign-off T20
                             all ones
Idle power                   35.3% of the workload's, then 12.9% after exact          design_review.rst, 12
                             enables on free-clock registers; 13.1% synthesized,
                             10.9% routed at T11; 28.7% with the first look-ahead,
                             12.4% synthesized and 11.1% routed at T13; 12.4% and
                             11.4% at T20; with extracted wires, 12.1% on
                             release 1.2's layouts (W1), 11.5% on release
                             1.3's candidate (W14) and 10.9% on release 1.3
                             (W15)
===========================  =======================================================  =========================

The four top survivors of the frozen RTL were first argued equivalent by
reading; the equivalence checker has since proved three of them (see the
design review, finding 23). The arguments were:
22 forces bit 0 of the register index in the counter range's lower bound
(16), which no index below 16 can reach with it set; 30 loads `sort_done`
in every cycle, where the enable only skips loads of the value it already
holds; 91 inverts the in-flight term of that enable, which the term
`sort_done != drain_bin` then covers; 95 inverts a receive FIFO's count, so
that it holds minus the fill modulo 16, which is zero exactly when the fill
is.

Notes on the top runs
---------------------

T3 was routed from a netlist synthesized before the last two RTL changes,
so its equivalence with the RTL, its gate-level runs and its power failed
for that reason alone. It still showed the classes of miss that T4 keeps:
port buffers at the column ports, the frame outputs' clock skew and a clock
slew. T4 is the top rebuilt from the frozen RTL, timed by sign-off's slack,
electrical and clock checks only. T5 is the whole sign-off run after the
frame path's clock delay and the far clock pins' buffers; T6 is its layout
with a 15% margin in the routed repair. T1 to T6 are numbered 1 to 7 in the
top's own run record, which gives their figures in full.
