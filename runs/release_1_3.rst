Release 1.3 candidate runs
==========================

Release 1.3 measures the block's power on its extracted layouts and lowers
it (the design review, findings 41 to 46; release 1.3's power record). The
function and the locked testbench are unchanged; the sorter's look-ahead
has a clock gate of its own, the partition's spare flops sit behind a spare
clock gate held shut, the top's clock tree stage brings its spare flops to
their registers' clock, and the top's global routing keeps less reserve on
Metal2 and Metal3. This record gives the sign-off runs of the candidate,
commit 7bc3b65, and the ECO trials on its layouts. The candidate is not a
release: its top failed one item of its sign-off.

Sign-off of the candidate
-------------------------

`make signoff SIGNOFF_ARGS=--record` ran once from a fresh clone at commit
7bc3b65 with an empty `build/`, and the commit did not move during the run.
It ended with exit 2 after 77 minutes (20:25 to 21:42), when the top's
sign-off failed. The partition (R26) passed with 29 checks and wrote its
figures to runs/signoff.csv. The top (T37) passed 28 checks and failed one
item of 22 in its clocks check:

::

    FAIL  clocks       21 of 22 items passed
            fail port_skew/shift/slow_1p08V_125C/core_clk: 1.687 ns (at most 1.5),
            u_frame_fifo.level[3]$_DFFE_PN0P_/CLK at 1.336, mean 3.023; 1 of 87
            port registers over

In the shift mode the scan ports' registers are the chains' ends. Chain 7
ended on `u_frame_fifo.level[3]`, a register behind the frame path's gate,
which hangs on the clock port, so its clock arrives 1.7 ns before the port
registers' mean; release 1.2's chain 7 had ended on `u_frame_fifo.buffer[3]`,
whose clock the frame port registers' delay cells bring to the mean. The
stitching is by place, so the layout changes of this release moved the
chain's last flop. `make signoff` stopped there, so flat and pin timing and
the project's checks ran afterwards in the same clone and build, at the
same commit (below). runs/signoff.csv keeps release 1.2's figures, since the
top's were written by a run that failed.

=============================  ============  ============
Figure                         R26           T37
=============================  ============  ============
setup, slow (ns)               +0.937        +0.072
hold, every corner (ns)        +0.079        +0.047 (shift
                                             mode; +0.095
                                             functional)
power (mW)                     19.55         104.14
static IR drop                 0.076%        0.122%
port-register skew, worst      0.076 ns      1.687 ns (shift,
                                             limit 1.5)
mutants caught                 30 of 30,     28 of 30,
                               20 of 20      18 of 20
=============================  ============  ============

The same layouts were built a second time in a clone of their own for the
power work (W14) and the ECO trials; both builds gave the same DEF files
and netlists, byte for byte. A first `make signoff` of the same commit, in
another clone, passed the partition and then stopped before the top's run,
because an ECO trial's sign-off ran on the machine and the top's make rule
waits for no other whole sign-off; it was started again in a fresh clone.

After the stop, the rest of `make signoff` ran in the same clone and build,
at the same commit. Flat timing passed in both modes (functional: setup
+0.072 ns at the slow corner, from `u_rx3.done_latest[12]` to the merge's
`packet[26]`; hold +0.078 ns at the fast corner). Pin timing compared the
partition's models with flat timing at its 3,556 timed pins: views minus
flat from -0.053 to +0.001 ns for slow setup and from -0.007 to +0.031 ns
for fast hold. The project's checks passed: scan shift through all 10
partition chains and 52 top chains, the four-state runs, 99.8%, 98.5% and
99.5% of flops behind gates (synthesized and placed), port-register and
spare-flop skew at both levels and corners, the layout targets, the spare
cells and the floorplan (52.3%). `make check-power` stopped on the
synthesized netlists, whose inferred gates keep names such as
`clockgate$_1` that its class tables did not read; commit 8cb05ee reads
them. Its routed measurement of the same layouts is W14, from the second
build.

The fix, commit 0e88bc6, moves every frame path flop off a chain's end.
Built from a copy of the candidate's build, the top's layout changed from
the scan stage on: chain 7 now ends on `u_rx2.head[4]`. Global routing
left no edge at the reserve, and sign-off's timing group on that layout
(run T41, its own `--out`) passed all 8 checks, the clocks check with all
22 items: port skew 0.292 ns in the shift mode, setup +0.643 ns, hold
+0.051 ns.

ECO trials
----------

Each trial ran the ECO stage on the candidate's routed layout, then its
own sign-off configuration, with the frozen exceptions taken again from the
stage's eco.tsv and rerouted.txt. The partition's trials compared their
figures with those that the candidate's partition run wrote to
runs/signoff.csv.

=========================  ========================================  ==============================  ======================
Trial                      Change                                    Sign-off                        Frozen figures
=========================  ========================================  ==============================  ======================
partition, hold buffer     spare `buf_2` ahead of                    SIGNOFF PASS, 31 checks         cells_resized=0,
(R28)                      `u_sorter.bin_count[163]` scan input,                                     nets_rerouted=4 (a
                           the least fast-corner hold (+0.079 to                                     clock leaf beside the
                           +0.181 ns at the pin)                                                     buffer moved)
partition, register copy   EOC 7's `fill[0]` copied onto             30 of 31 checks pass: equiv     cells_resized=0,
(R29)                      `spare_arbiter_sdfrbpq_0`, which drives   against the released netlist,   nets_rerouted=8
                           `_12182_`; the spare clock gate opened    rtl against the RTL, bench;
                           by `spare_eoc8_inv_1`                     the record fails on power,
                                                                     19.959 against 19.549 mW
                                                                     (within 0.391), as all 42
                                                                     spare flops are clocked again
top, hold buffer (T39)     spare `buf_2` ahead of                    not run, since the candidate's  --                    
                           `u_regs.cfg_col_enable[7]` (+0.087 to     top fails its clocks check
                           +0.282 ns at the pin)
top, ID register (T40)     the ID's bit 8 moved to bit 9 through     17 checks pass, equiv against   cells_resized=0,
                           four spares of the registers' group,      the resynthesized netlist,      nets_rerouted=10
                           against the RTL with                      frozen, slack and drc among
                           eco/id_change.patch resynthesized         them; clocks fails on T37's
                                                                     item, and lvs could not judge
                                                                     the partition, whose own run
                                                                     was not in that build
=========================  ========================================  ==============================  ======================

The register copy is the first trial that uses a spare flop. Its first
version joined the copy's reset to the register's own reset leaf, which
drove 8 pins already, and sign-off's electrical check failed it on fanout 9
in every mode and corner. The ECO stage now stops on any touched net over
the Liberty's fanout limit before it routes (`stop_fanout.eco`), and the
trial takes its reset from a leaf that drives 3. `make eco-stops` saw all
four of the partition's stop changes and the top's one stop.

What was not run
----------------

- The top's hold-buffer trial ran its ECO stage (T39: spare `buf_2`
  ahead of `u_regs.cfg_col_enable[7]`, three nets rerouted) but not its
  sign-off, since the candidate's top fails its clocks check and the
  trial's layout carries the same scan chains. Both top trials, and the
  partition's, are to be repeated on the next candidate's layouts.
- The kit's extra DRC rules on the top's GDS (`make drc-extra-top`) were
  not run on the candidate.
- `make release` and `make handoff` were not run, since the candidate did
  not pass its sign-off.
- Commit 0e88bc6's stitching was checked on its own layout with sign-off's
  timing group only (T41); no whole sign-off of it has run.
