Top bench accounting behind a full frame FIFO
=============================================

Release 1.0 closed with a back-pressure probe of the top bench that reported
164 of 192 offered hits as never delivered. The probe was not kept. This
record follows its reconstruction, which shows that the bench, not the
design, counted wrongly, and the bench run that now accounts for every hit
of such a scenario.

Reconstruction of the probe
---------------------------

The probe was rebuilt on a scratch copy of the top bench at the reset
configuration (window 4 bins, bins of 2 ticks). Random traffic of 0.6 hits
a cycle ran for 600 cycles, and for 1,500 more with `frame_ready` low from
cycle 629. FIFO_LEVEL read 512 at cycle 3,136. Then 192 hits were offered
at the current time, three on each column: 64 at once, 64 at the release
300 cycles later (`frame_ready` random, 50%, from cycle 3,436) and 64 some
cycles after it. The bench's own accounting judged every hit, as the other
runs do.

The design delivered every accepted hit exactly once and counted every
other one. In every variant ACCEPTp equalled the packets delivered from
partition p, the four counters of a partition added up to the hits it took,
no packet was unknown or repeated, and the hits not delivered were exactly
the sum of EARLY0 to EARLY3:

======================================  =====  =====  =====  =====  =====
Third group, cycles after the release   <=270  280    283    290    300
======================================  =====  =====  =====  =====  =====
Hits not delivered, of 192              192    177    161    142    128
EARLY0 + EARLY1 + EARLY2 + EARLY3       192    177    161    142    128
Reported as never delivered             192    177    159    142    128
======================================  =====  =====  =====  =====  =====

With no credits returning, each drain pointer stays at its oldest unread
bin. Once time has moved 64 bins past it (128 ticks, 368 cycles at these
settings) every new hit lies 64 or more bins after it and is dropped as
early (Tarazed-EOC interface, "Bins and drop rules"). Those drops go on
after the release until the drain pointers have caught up, which is why the
count depends on how soon after the release the last group comes.

The bench's prediction allows an early drop only for a hit far ahead of
`time_now`, or for every hit while a run sets `early_any`. The probe left it
clear, so the bench expected delivery of hits that the held drain pointer
makes early, and reported each of them as never delivered (with a bench
latency of 8 ticks it expected them late instead, and failed on LATEp and
EARLYp). The miss was in the probe's expectation: no design change follows.

The stall run
-------------

The bench run `+test=stall` (tests/cases, "Hit accounting behind a full
frame FIFO") builds the scenario so that the drop rules fix the outcome of
every hit. At 4-tick bins and a window of 4 bins, partitions 2 and 3 fill
the frame FIFO with ten hits a bin over 48 bins, which can be neither early
nor full. Partitions 0 and 1 get no hit until the FIFO is full, so each
reads exactly its 16 start credits from bin P1 and then holds its drain
pointer at P2, which holds words. The run then offers words that must be
delivered, late words 40 ticks behind the time, four words over a bin of
16, words 63 and 64 bins after P2, and words on disabled columns. Around
the release it offers only words whose outcome does not depend on where the
drain pointers have got to.

The run checks each word by column, pixel and arrival: taken, then
delivered exactly once or dropped, with no other packet. It reads ACCEPTp,
LATEp, EARLYp and FULLp while the pointers are held and again at the end,
and each must equal the run's count for its cause. It also fails where the
timing that an outcome rests on did not hold. On the released RTL::

    stall: held: partition 1 ACCEPT 36 LATE 4 EARLY 0 FULL 4, bench 36 4 0 4
    stall: 64 bins on: 16 words, 0 delivered, 0 late, 16 early, 0 full
    stall: end: partition 0 ACCEPT 52 LATE 10 EARLY 8 FULL 0, bench 52 10 8 0
    stall: end: partition 1 ACCEPT 68 LATE 10 EARLY 8 FULL 4, bench 68 10 8 4
    stall: 1168 words, 1112 delivered once each, 56 dropped and counted by cause
    BENCH PASS

======================================  ===============  ==============
Back-pressure scenario                  Probe (rebuilt)  Stall run
======================================  ===============  ==============
Hits judged                             1,444            1,168
Expected outcome                        a range a hit    one outcome a
                                                         hit
Reported never delivered                128 to 192       0
Dropped early, counted                  128 to 192       16
Dropped late or full, counted           0                36 and 4
Disabled-column words                   none             8, none taken
                                                         while disabled
Counters compared                       within ranges    exactly, twice
======================================  ===============  ==============

The same run was made to fail on a copy of the sorter, kept out of the
project, with one fault switched on at a time:

======================================  ======================================
Fault in the copy                       Failures reported
======================================  ======================================
early drops not counted                 EARLY0 and EARLY1 read 0, the rules
                                        give 8
early drops counted as late             LATE0 and LATE1 read 18, the rules
                                        give 10; EARLY0 and EARLY1 read 0
the 16th word of a bin not counted,     ACCEPT1 reads 40 while held, the rules
so it is lost                           give 36; FULL1 reads 0; three accepted
                                        hits never delivered
======================================  ======================================

Bench runs
----------

The bench allows twelve runs. The resets and cases tests now share one run,
`+test=resets,cases`, because +test takes a comma-separated list of tests,
run in turn in one simulation with every check they have. That frees the
slot that the stall run takes. The twelve runs took 12.2 s together in the
bench script, the stall run 0.13 s and the joined resets and cases run
0.42 s. Sign-off's bench and coverage checks passed (lines 100%, branches
400 of 401 as before), and its mutants check caught 26 of 30 and 17 of 20,
with the same survivors as release 1.0.

Not checked
-----------

Partitions 2 and 3 get only late words while held, because where their
drain pointers stop depends on how far the merge got before the FIFO filled.
The other runs predict late drops exactly (Release 1.0.1 runs), but early
and full drops still within a range for each hit, because they depend on
where the drain pointers stand, and the backpressure run allows early drops
throughout.
