Release 1.1 runs
================

Release 1.1 brings the partition back to the specification's 52% +- 2 in
the outline that was frozen with the RTL (Partition area recovery, runs S3
and R10 to R14), and builds the top again on the new partition's models.
This record follows the top from the new models to the layout of the
release, with the three open items of release 1.0.1 that the rebuild
touched, then gives the release's own sign-off runs.

Top on the new partition
------------------------

T22 built the top from its floorplan on the partition of R14, with the flow
of release 1.0.1. Global routing ended with edges at the reserve after the
repairs, let through as before, and sign-off's slack and electrical checks
passed with little to spare::

    setup: +0.051 ns, u_rx3.done_latest[13] to u_merge.packet[25]
    hold:  +0.029 ns

The path runs from a receiver into the merge's comparison, in the rows
where the global-routing spot of the closure record lies.

The grid rule and the global-routing stop
-----------------------------------------

The closure record placed the top's global-routing spot at the via stacks
of one TopMetal1 pair in the merge rows, at x = 3,036.8 um. The grid stage
now finds that pair by query. It takes the merge rows from the fence that
holds the merge's cells, makes the scan stage's first placement, counts
the merge's nets that cross each TopMetal1 pair in those rows, takes the
stacks of the pair that most nets cross out of the rows, and puts the cells
back. On this layout it chose the pair at 3,036.8 and 3,041.0 um (273 nets)
and took out 144 shapes; the rails under it stay fed from the pairs 80 um to
each side. Counting cells beside each pair instead picked the pair at
2,956.8 um, so the rule counts nets.

Global routing, and the global route after the repairs, now stop the stage
on a single gcell edge at or over the reserve, where 20 edges were let
through. The stop was seen to fail: with Metal3's adjustment raised to 0.5
it stopped at 25 edges.

The rule moved the placement: 2,074 cells moved, 708 of them by more than
10 um. The clock tree came out different. Nothing that it moved needed a
fix. Trials on release 1.0.1's partition, outside the release's runs,
showed what the rule is worth. T20's layout, built again, ends both global
routes with 0 edges at the reserve, so the 20-edge stop had stopped
nothing there. On the partition's models of the next section, the flow
without the rule also passed the stop with 0 edges, but failed sign-off by
0.130 ns of setup in the packer and by the port skew limit. With the rule it
passed at +0.322 ns.

T23 is the top of the release's design with the rule, the stop and the
models of the next section:

=============================================  ================  ================
Figure                                          T22               T23
=============================================  ================  ================
edges at or over the reserve, first route       let through       0
edges at or over the reserve, after repairs     let through       0
router's setup and hold after the ECO           +0.41, +0.05 ns   +0.52, +0.07 ns
sign-off setup, slow                            +0.051 ns         +0.225 ns
sign-off hold, fast                             +0.029 ns         +0.095 ns
static IR drop                                  --                0.104%
=============================================  ================  ================

Via resistance of the models
----------------------------

Sign-off extracts with each cut layer's resistance from the kit's
technology LEF (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm).
The platform's RC settings left 2 ohm in the database, and the partition's
models and the hand-off SPEF took it. Every cut layer now takes the LEF's
value before extraction, and the extraction stops if the LEF gives none
(seen once on a LEF with the values removed). The partition's slow SPEF then
carries 4.12 Mohm over all nets, against sign-off's 4.13 Mohm and 0.95 Mohm
before. The router's own stages still time with 2 ohm: sign-off read 0.19
to 0.55 ns less setup than the router reported in these runs.

The pin comparison of the models against flat timing is in the
Tarazed-EOC integration notes. On the kit's values the column pins lie
within 0.023 ns, and the models read the time-stamp drops up to 0.109 ns
worse for setup than flat timing does.

Models written twice
--------------------

T16 built a different top clock tree from the same scripts on models that
had been written again. Written twice from one layout, at four threads and
again at one and two, the partition's three Liberty models, its LEF and its
three SPEFs were the same byte for byte, and equal to the release 1.0.1
files. The tree stage, run from T20's placement at one, two and four
threads, built the same tree. Writing the models repeats exactly, so
nothing was changed. What differed between T15 and T16 was not found, since
their files are gone.

Antenna at a partition input
----------------------------

The first whole sign-off of the top on this layout failed its antenna
check on one net::

    nets: 1 nets break an antenna rule: net42703 on Metal2 at
    u_part2/cfg_window[0] (ratio 290.35, at most 200.00)

A 260 um Metal2 wire ran into the partition input, and its diode in the
band's top row, 44 um to the side, joined the net on Metal3. The
partition's abstract gives that pin's gate area on Metal3, the layer
through which the partition reaches its gate, so the router's check took
the Metal2 wire as harmless and found no violation. Sign-off counts the
gate on every layer. The top now reads a copy of the abstract whose gate
areas carry no layer, and the router's repair bridges that wire on Metal3
beside the pin. The routed top differs from T23 in two nets, and the
antenna check passes. T24 renewed the top's recorded figures (size,
placement, routing, power, slack, constrained and exceptions, with
`--record`) on this layout, and R15 renewed the partition's in a whole run
with `--record`, which passed.

Release runs
------------

`make signoff` ran once from a fresh clone at commit b1ac4bf with an empty
`build/`, and the commit did not move during the run. It ended with exit 0
after 62 minutes:

==============================  ===================================================
Step                            Result
==============================  ===================================================
partition, run R16              SIGNOFF PASS, 30 checks, record within 2% of R15
top, run T25                    SIGNOFF PASS, 31 checks, record within 2% of T24
flat timing, both modes         setup +0.231 ns (slow), hold +0.022 ns (fast)
pin timing, models against      largest difference -0.100 ns at
flat                            `u_part3/ts_drop[159]`, slow setup
scan, four states, gating,      all pass (check-scan, check-xprop, check-gating,
idle power, skew, layout        check-power, check-skew, layout targets)
floorplan and layout verdicts   pass, with nothing in `signoff/pending`
==============================  ===================================================

A few lines of the two reports::

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    mutants: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    drc: ran 862 KLayout rules
    SIGNOFF PASS tarazed_eoc: 31 passed; not applicable: frozen, rebuilt, faults
    mutants: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    antenna: 0 nets break an antenna rule
    routing: 0 violations, 0 shorts, 0 of 32815 signal nets open

The top's whole run leaves the kit's extra DRC rules out, as sign-off
allows above 10,000 cells. The partition's run includes them.

On the same layouts `make release` gave SIGNOFF PASS at both levels (30
and 31 checks, 35 minutes), and `make handoff` wrote the 27 hand-off files,
603.4 MB, with a manifest that names commit b1ac4bf as clean and both
sign-off runs as passed on the same DEF and GDS files.

T26 ran the kit's extra DRC rules on the release's top GDS, in a run of
sign-off's drc check alone (`make drc-extra-top`, after the release runs):
862 rules, 0 markers, 3,099 s on four cores.
