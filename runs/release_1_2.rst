Release 1.2 runs
================

Release 1.2 gives both levels spare cells and a metal-only ECO stage, times
every layout stage on sign-off's parasitics, gives the SRAM banks' inputs a
hold margin for the temperature difference of their fast model, and brings
the integration notes to the release's own runs (the design review,
findings 37 to 40). The function, the RTL and the locked testbench are
unchanged. This record follows the runs from the rebuilt flow to the
release, then gives the release's own runs and the trials on its layouts.
The spare cells' plan and first trials are in runs/spare_cells.rst, the
parasitics in runs/router_parasitics.rst, and the ECO trials in
runs/eco_trials.rst.

Before the release
------------------

R17 and T27 rebuilt both levels on sign-off's parasitics, and R18 and T28
judged the spare groups with sign-off's logic and layout groups, each on its
own build (runs/router_parasitics.rst and runs/spare_cells.rst). R19 and
T29 timed the merged flow, spares and parasitics together, with sign-off's
slack and electrical checks alone:

=========================  ============  ============
Figure                     R19           T29
=========================  ============  ============
setup, slow (ns)           +1.071        +0.713
hold, every corner (ns)    +0.077        +0.081 (shift
                                         mode; +0.089
                                         functional)
least hold at an SRAM      +0.180        +0.190
input, fast (ns)
=========================  ============  ============

The partition's views and hand-off SPEF were then moved from the router's
extraction to sign-off's extraction of the routed DEF (commit 3b38490), and
the top was rebuilt on them. The partition's layout did not change. R20, a
whole sign-off run of the partition with `--record`, passed with 29 checks.

T30 renewed the top's figures with `--record` on the rebuilt top (size,
placement, routing, power, slack, constrained, exceptions and electrical):
setup +0.460 ns, hold +0.088 ns. Its power figure, 26.02 mW against 100.8 mW
in release 1.1, leaves out the four partitions: sign-off counts each
partition with its own whole run under `build/signoff`, and that build held
none. The first `make signoff` of the release therefore ran with
`--record`, so that each level's figures come from runs that passed
together, and the release's own `make signoff`, at the commit that holds
them, compared every figure with them.

Release runs
------------

`make signoff SIGNOFF_ARGS=--record` ran once from a fresh clone at commit
d284066 with an empty `build/`, and the commit did not move during the run.
It ended with exit 0 after 80 minutes (79 m 47 s). The partition (R22)
passed with 29 checks and the top (T31) with 30; frozen, rebuilt, faults and
record were not applicable, the partition's levels too, and both wrote their
figures to runs/signoff.csv. Commit 1d529c1 holds those figures, with the
integration notes on them.

`make signoff` then ran once from a fresh clone at commit 1d529c1 with an
empty `build/`, and the commit did not move during the run. It ended with
exit 0 after 107 minutes (106 m 44 s, while the ECO trials, a CI run and the extra DRC rules shared the machine), and both levels' DEF files and netlists
equal those of R22 and T31 byte for byte:

==============================  ===================================================
Step                            Result
==============================  ===================================================
partition, run R24              SIGNOFF PASS, 30 checks, record within 2% of R22;
                                frozen, rebuilt, levels and faults not applicable
top, run T34                    SIGNOFF PASS, 31 checks, record within 2% of T31;
                                frozen, rebuilt and faults not applicable
flat timing, both modes         setup +0.458 ns (slow), hold +0.088 ns (fast)
pin timing, models against      largest difference -0.095 ns at
flat                            `u_part0/ts_drop[44]`, slow setup
scan, four states, gating,      all pass (check-scan, check-xprop, check-gating,
idle power, skew, layout,       check-power, check-skew, layout targets,
spares                          check-spares)
floorplan and layout verdicts   pass, with nothing in `signoff/pending`
==============================  ===================================================

A few lines of the two reports::

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    mutants: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    deck: ran 862 KLayout rules
    ir: drop/VDD 0.080583 % (at most 1), 0.967 mV at u_sorter.bank1_data[3]$_DFFE_PP_
    record: bench_cycles 3151, recorded as 3151 (within 63)
    SIGNOFF PASS tarazed_eoc: 31 passed; not applicable: frozen, rebuilt, faults
    mutants: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    levels: eoc_partition: build/signoff/eoc_partition/report.json says PASS
    routing: 0 violations, 0 of 33231 signal nets open
    power: 104.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    record: 34 of 34 items passed

And of the project's checks::

    spares: PASS 357 spares in 21 groups, 84 ties driving at most 8 pins, 0 faults
    spares: PASS 136 spares in 8 groups, 32 ties driving at most 8 pins, 0 faults
    check: PASS utilization: 52.3% (688562 of 1317548 um2), target 52.0 +- 2.0
    check: 42 spare flops left out of the scan checks
    power: PASS idle standard-cell power is 11.3% of the workload's, at most 15%
    gating: PASS all             19893  19781    112      0   2477   99.4%
    skew: core_clk    8.695     67      4     2.855     3.050     3.197     0.342     0.194     0.300  PASS

The top's whole run leaves the kit's extra DRC rules out, as sign-off
allows above 10,000 cells. The partition's run includes them.

Release 1.1 against release 1.2, from the release runs (R16 and T25
against R24 and T34):

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.2
==========================================  ==============  ==============
partition setup, slow (ns)                  +1.067          +1.071
partition hold, fast (ns)                   +0.022          +0.077
least hold at a bank input, fast (ns)       +0.022          +0.180
top setup, slow (ns)                        +0.225          +0.460
top hold, fast (ns)                         +0.095          +0.088
least hold at a FIFO SRAM input, fast (ns)  +0.100          +0.145
partition placed utilization                51.8%           52.3%
partition power, bench `rate` (mW)          18.74           19.62
top power, bench `workload` (mW)            100.80          104.51
partition standard-cell area, routed (um2)  416,080         425,402
top standard-cell area, routed (um2)        555,526         565,024
wire, partition and top (mm)                1,261 and       1,277 and
                                            2,687           2,695
idle share, routed                          12.0%           11.3%
==========================================  ==============  ==============

The partition's placed standard cells, from `make area-eoc_partition` on the
release's layout (um2, cells):

==================  =================  =================
Class               Release 1.1        Release 1.2
==================  =================  =================
Scan flops          233,773 (3,681)    233,773 (3,681)
Clock gates         14,806 (480)       14,806 (480)
Logic               107,599 (11,272)   107,628 (11,272)
Synthesis buffers   1,626 (224)        1,626 (224)
Repair buffers      20,160 (2,393)     20,238 (2,370)
Tie cells           3,796 (523)        3,781 (521)
Spare cells         --                 5,411 (357)
Standard cells      381,759            387,262
Cells and SRAMs     683,059 (51.8%)    688,562 (52.3%)
==================  =================  =================

The spares are 1.40% of the partition's placed standard cells, and the
partition places at 52.3%, inside 52 +- 2 and under the 53% aimed at.

After the release
-----------------

The ECO trials ran on the layouts of R22 and T31 (runs R23, T32 and T33,
in runs/eco_trials.rst): both hold-buffer changes passed their whole
sign-off, and the ID change passed sign-off's equivalence against the
changed RTL resynthesized and its frozen, timing, layout and decks groups.

On the release's layouts, `make release` gave SIGNOFF PASS at both levels
(R25, 30 checks, and T35, 31 checks, 53 minutes), and `make handoff`
wrote 29 hand-off files, 535.4 MB, with a manifest that names commit
1d529c1 as clean and both sign-off runs as passed on the same DEF and GDS
files. The spare cells' names, cells, places and state are in
`eoc_partition_spares.tsv` and `tarazed_eoc_spares.tsv`. `make
handoff-timing` read the hand-off files in OpenROAD::

    handoff-timing: eoc_partition slow setup +1.070 ns at u_sorter.bank0_data[9]$_DFFE_PP_/D
    handoff-timing: eoc_partition slow hold +0.243 ns at u_sorter.credit_in$_DFFE_PN0P_/D
    handoff-timing: eoc_partition fast setup +2.943 ns at gate_enable$_DFFE_PN0P_/D
    handoff-timing: eoc_partition fast hold +0.071 ns at u_sorter.credit_in$_DFFE_PN0P_/D
    handoff-timing: tarazed_eoc slow setup +0.460 ns at clockgate$_24/GATE
    handoff-timing: tarazed_eoc slow hold +0.226 ns at u_rx1.head[27]$_DFFE_PP_/SCD
    handoff-timing: tarazed_eoc fast setup +1.671 ns at s_axil_awready
    handoff-timing: tarazed_eoc fast hold +0.088 ns at u_rx2.slot[257]$_DFFE_PP_/SCD

T36 ran the kit's extra DRC rules on the release's top GDS, in a run of
sign-off's drc check alone (`make drc-extra-top`): 862 rules, 0 markers, 5,128 s on four cores while the release runs shared the machine.

Not run
-------

- The bench and sign-off's rtl check on the ID trial's layout, which the
  locked testbench and the project's RTL would fail by design (the released
  ID); the record says so in runs/eco_trials.rst.
- A whole sign-off of the top's spare groups with a flop rewired: no trial
  used a spare flop.
