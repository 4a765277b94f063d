Partition area recovery
=======================

Release 1.0.1 placed the partition at 54.4% of its core, against the
specification's 52% +- 2, so the floorplan check failed (Tarazed-EOC
specification, floorplan). The outline, 1,580 x 846.72 um with 222 rows,
was frozen with the RTL and stays. At 52% the core of 1,317,548 um2 holds
685,125 um2 of cells and SRAMs, so about 31,900 um2 had to go, 7.7% of the
standard-cell area. This record measures where the area was, gives the
plan, and follows the runs that decided it. Runs S3 and R10 to R14 are in
the runs index.

Where the area was
------------------

`make area-eoc_partition` (scripts/area_breakdown.tcl) reads a placed DEF
and gives standard-cell area by unit and by class. A register belongs to
its unit by name. A logic cell belongs to the unit whose registers alone it
feeds, through logic only, and to shared logic if it feeds several. On
release 1.0.1's placed partition (R9) it gives the floorplan check's figure,
717,039 um2 of cells and SRAMs:

=================  =========================  ===============  ============
Class              Area (um2)                 Cells            Share
=================  =========================  ===============  ============
scan flops         266,289                    4,193            64.1%
clock gates        22,856                     741              5.5%
logic              98,691                     10,720           23.7%
synthesis buffers  5,207                      621              1.3%
repair buffers     18,901                     2,231            4.5%
tie cells          3,796                      523              0.9%
standard cells     415,739                    19,029
SRAMs              301,300                    2
=================  =========================  ===============  ============

By unit, the 16 EOC units held 264,557 um2 (64% of the standard cells),
the sorter with its look-ahead 99,242, the arbiter 22,393, and the repair
buffers 18,901, of which 1,509 buffers (about 12,700 um2) sit on the
reset, scan-enable and scan-mode nets, whose fanout the Liberty holds to 8.

Each EOC unit had 189 flops against the fields that the specification
gives it:

==============  =====  ==========================================================
Register        Flops  Holds
==============  =====  ==========================================================
`in_data`       32     the column word, registered at the pins
`in_valid`      1      `col_valid`, registered at the pins
`col_token`     1      the token, from a register
`holdoff`       1      the cycle after the token
`s1_pixel`      8      stage 1, the pixel address of the accepted word
`s1_arrival`    14     stage 1, the decoded arrival time
`s1_end`        10     stage 1, the decoded discharge end
`entry`         120    `EOC_DEPTH` = 3 hits of 40 bits
`fill`          2      entries in use
==============  =====  ==========================================================

The stage-1 register held a decoded copy of the accepted word while the
input register still held the word itself: the column keeps a word at the
pins until it has seen its token (Tarazed-EOC interface, column interface),
so in the token cycle `in_data` and the stage-1 register describe the same
word. The arbiter's 227 flops are its two levels of slots, which its timing
needs, and the sorter's 919 are as its pipeline, its 64 bin counts of 5 bits
and its look-ahead (167 flops) need them.

Plan
----

The levers, with the saving that each was expected to bring, and their
effect on timing, idle power and clock gating:

==============================  ===========  ========================================================
Change                          Expected     Effect
==============================  ===========  ========================================================
EOC stage 1 decoded from the    32,500 um2   512 flops fewer. The Gray decode moves into the token
input register in the token                  cycle, ahead of the time extension and the TOT
cycle                                        difference: the path from `in_data` to an entry gains
                                             four XOR levels. Idle power falls with the flops, and
                                             the gated share is unchanged (the stage had its own
                                             enable).
Up to 8 registers of one        5,600 um2    181 gates fewer for the same enables. The gated share
enable behind each clock gate                stays at 99.8%. Each gate drives up to 8 flops, the
                                             Liberty's fanout limit, so the trees behind gates do
                                             not deepen.
Synthesis buffers removed       2,400 um2    Repair builds the buffers that the placed nets need.
before timing-driven placement
Tie cells shared by up to 8     2,750 um2    None on timing. Placement would have to keep the
neighbouring pins of a bank                  groups through every later repair.
Synthesis for area              under 1%     Synthesis already trades all spare time for area at
                                             the given clock.
==============================  ===========  ========================================================

Not changed: `EOC_DEPTH` (3), full scan, the look-ahead, the arbiter's two
levels and the sorter's storage.

Runs
----

S3, synthesis trials of the EOC change. Dropping only `s1_pixel` and
`s1_end` and decoding the end in the token cycle, synthesis chained the
nine XORs of the end decode and the path from `s1_arrival` to an entry
missed by 0.93 ns (by the fan-out estimate). With the end decoded in two
kept halves it missed by 0.44 ns, and with the arrival too decoded in the
token cycle, as a kept parallel prefix, by 0.85 ns. Effort `high` saved
222 um2 and the area goal nothing, so synthesis stays as it was.

R10 placed the first version (stage 1 keeping `s1_arrival`, gates of 8,
synthesis buffers removed, ties shared) at 52.2%, +1.19 ns. Its tree stage
undid the tie sharing: repair gave each tied pin its own tie cell again
(576 tie cells after routing, more than before). Sharing ties would mean
undoing the router's repair after every stage, so the ties stay one a pin.

R11 was R10 with ties one a pin: 52.4%, +1.08 ns. Without removing
synthesis's buffers it placed at 52.6% and +0.99 ns, so the removal stays.

R12 decoded the whole of stage 1 from the input register: 51.7% placed,
+0.30 ns at placement, +1.07 ns after routing, and sign-off's slack check
gave +1.056 ns setup and +0.043 ns hold. Its electrical check failed 238
ports: the removal had taken the buffers on the time stamp's path through
the partition to its drops. R13 keeps every buffer on a port net and passes
the electrical check, with +1.113 ns setup and +0.037 ns hold.

Both R12 and R13 came out 11.34 um lower than the locked outline: the
floorplan sized the rows from the cells and took 219 rows, where before it
only capped them at the frozen 222. R14 holds the 222 rows in both
directions and is the layout of the release:

======================  =====================  =====================
Figure                  Release 1.0.1 (R9)     Release 1.1 (R14)
======================  =====================  =====================
scan flops              266,289 (4,193)        233,773 (3,681)
clock gates             22,856 (741)           14,806 (480)
logic                   98,691                 107,599
synthesis buffers       5,207 (621)            1,626 (224)
repair buffers          18,901 (2,231)         20,160 (2,393)
tie cells               3,796 (523)            3,796 (523)
standard cells          415,739                381,759
cells and SRAMs         717,039                683,059
utilization, placed     54.4%                  51.8%
WNS at placement        +0.91 ns               +0.26 ns
======================  =====================  =====================

By unit, the 16 EOC units fell from 264,557 to 232,663 um2: 32,510 um2
of flops and 6,909 of gates went, and their logic grew by 9,090 um2, the
price of decoding in the token cycle with kept XOR levels. The sorter fell
by 1,646 um2 and the arbiter by 702, both in gates and buffers.

The proof that the EOC change keeps the unit's function is `make
prove-eoc-stage`: a miter of the new unit and release 1.0.1's, with the
column handshake as its one assumption on the inputs, proves equal outputs
in every reachable cycle by k-induction at depth 6. Its control, without
the handshake, must fail and does, on `hit_data` at step 4.
