Metal-only ECO trials
=====================

These runs took changes through the ECO stage (Tarazed-EOC metal-only
changes, in eco/) on release 1.2's routed layouts and then through each
change's own sign-off configuration, whose frozen table starts from the
level's released routed DEF. No trial's layout is released.

The stage ran in the checkout and build of the recording runs R22 and T31
(`make signoff SIGNOFF_ARGS=--record` at commit d284066, which holds the
stage and these configurations), right after them. Their DEF files equal
those of the release runs R24 and T34 byte for byte. A rehearsal of the
partition's trial on a build of the same flow before them, run R21, gave
the same stage output, net for net, and the same sign-off figures.

The stage
---------

==============================  ======  =======  ========  =====  ===========  ===========
Change                          Spares  Nets     Nets      Nets   Other nets   Other nets
                                used    touched  rerouted  added  held fixed   left free
==============================  ======  =======  ========  =====  ===========  ===========
partition ``hold_buffer``       1       3        2         1      1,203        15
top ``hold_buffer``             1       3        2         1      1,437        18
top ``id_change``               4       9        5         4      2,867        37
==============================  ======  =======  ========  =====  ===========  ===========

In each result the cells, fill, supply nets and pins equal the start's, by
the stage's own comparison of the two DEF files; the top's hold trial
printed::

    compare: components: 154849, 0 changed
    compare: specialnets: 2, 0 changed
    compare: pins: 3358, 0 changed
    compare: nets: 33232, 2 rerouted, 1 added, 0 removed, listed in build/tarazed_eoc/eco/hold_buffer/rerouted.txt

No neighbour moved in any trial: the rerouted nets are exactly those that
the change touches, and sign-off's frozen check counted 3, 3 and 9 of them,
the nets of each table's exception list. On an earlier build of the top, before the stage held
the other wires as fixed metal, the router had moved nine neighbours to
make way for a hold buffer's wires.

Hold buffer at each level
-------------------------

The change ``hold_buffer.eco`` finds the instance pin with the least hold
slack at the fast corner in the start's timing and puts the nearest free
spare buffer (``sg13g2_buf_2``) ahead of it. The stage's own timing of the
pin, on its extracted wires (ns):

=========  =====================================  =====================  =========  =========  ==========
Level      Endpoint                               Spare                  Fast hold  Fast hold  Slow setup
                                                                         before     after      after
=========  =====================================  =====================  =========  =========  ==========
partition  ``u_sorter.credit_in$_DFFE_PN0P_/D``   ``spare_banks_buf_0``  +0.077     +0.200     +3.761
top        ``u_rx2.slot[257]$_DFFE_PP_/SCD``      ``spare_rx2_buf_0``    +0.088     +0.210     +7.284
=========  =====================================  =====================  =========  =========  ==========

The partition's buffer sits in the banks' group at (689.04, 270.27) um,
the top's in the second receiver's group at (4115.76, 171.99) um.

Run R23, ``make signoff-eco-eoc_partition`` (the whole run of
``signoff/eoc_partition_eco.toml``), passed with 31 checks, its record
check within 2% of the release's figures::

    PASS  frozen       17 of 17 items passed, 179 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eoc_partition: 31 passed; not applicable: rebuilt, levels, faults

Its frozen figures: cells_added=0, cells_removed=0, cells_resized=0,
cells_moved=0, nets_rerouted=3, with every layer unchanged outside the
three nets that the table lists. Against the release's run R22 on the start
layout:

=========================  ===============  ===============
Partition, sign-off        R22, start       R23, hold
                                            buffer
=========================  ===============  ===============
setup slack, slow (ns)     +1.0705          +1.0705
hold slack, fast (ns)      +0.0772          +0.0845
power (mW)                 19.620           19.621
wire length (um)           1,277,119        1,277,366
=========================  ===============  ===============

The partition's least hold moved to a column input,
``g_eoc[3].u_eoc.in_valid``. The rehearsal R21 on a build of the same flow
before the release gave the same figures.

Run T32, ``make signoff-eco-top`` (the whole run of
``signoff/tarazed_eoc_eco.toml``), passed with 32 checks, its levels check
on the release's partition run and its record check within 2% of the
release's figures::

    PASS  frozen       19 of 19 items passed, 368 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS tarazed_eoc: 32 passed; not applicable: rebuilt, faults

Its frozen figures: cells_added=0, cells_removed=0, cells_resized=0,
cells_moved=0, nets_rerouted=3. Against the release's run T31 on the start
layout:

=========================  ===============  ===============
Top, sign-off              T31, start       T32, hold
                                            buffer
=========================  ===============  ===============
setup slack, slow (ns)     +0.4596          +0.4596
hold slack, fast (ns)      +0.0879          +0.0889
power (mW)                 104.505          104.506
wire length (um)           2,695,339        2,695,676
=========================  ===============  ===============

ID register moved by one bit
----------------------------

``eco/id_change.patch`` moves the one bit of the ID register's version
field from bit 8 to bit 9 (0x7A2E_0100 to 0x7A2E_0200). ``make
synth-id_change`` applied it to a copy of ``rtl/`` and synthesized that
copy with the project's synthesis script (14,497 cells).
``id_change.eco`` makes the same change in metal with four spares of the
``regs`` group, next to the AXI4-Lite registers: bit 8 becomes
``nor2(!data8, select)`` and bit 9 ``inv(nor2(data9, select))``, where
``select`` is synthesis's decode of the ID register's address (net
``_03717_``). The stage took ``spare_regs_inv_1``, ``spare_regs_nor2_1``,
``spare_regs_nor2_0`` and ``spare_regs_inv_0``, all within 9 um of each
other at (1100, 197) um. The read data flops then see +3.809 and +4.225 ns
of setup slack at the slow corner, and +0.294 and +0.275 ns of hold at the
fast corner.

The top's worst setup slack at the slow corner fell from +0.458 to
+0.413 ns, at ``clockgate$_24/GATE``, a path that the change does not
touch: its launch clock comes 0.045 ns later, because the extracted load of
the configuration registers' gated clock net (``u_regs.u_config_gate``)
rose from 47 to 53 fF with its own wires unchanged. The new wires run
beside it, and the extraction counts their coupling as load.

Run T33, ``make signoff-eco-top-id`` (``signoff run
signoff/tarazed_eoc_eco_id.toml --only equiv,frozen,timing,layout,decks``),
passed every check of those groups::

    PASS  equiv        6 of 6 items passed, 187 s
    PASS  frozen       19 of 19 items passed, 301 s
    PASS  slack        48 of 48 items passed, 182 s
    PASS  drc          3 of 3 items passed, 1364 s
    PASS  lvs          11 of 11 items passed, 1313 s
    SIGNOFF PARTIAL tarazed_eoc (not signed off): 19 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, rebuilt, levels, goals, faults, record

Its frozen figures: cells_added=0, cells_removed=0, cells_resized=0,
cells_moved=0, nets_rerouted=9. Sign-off read the top's setup at
+0.415 ns (slow) and hold at +0.088 ns (fast), against +0.460 and +0.088 ns
on the start (T31).

Sign-off's equivalence check proved the changed layout equal to the netlist
synthesized from the changed RTL. As a control, the same layout against the
released netlist (a configuration that differs only in its ``synth`` file,
run with ``--only equiv`` and not kept) failed in exactly the two
registers::

    fail registers: 2 of 4986 registers' next states differ from the synthesised netlist: u_regs.s_axil_rdata[8], u_regs.s_axil_rdata[9]

The bench was left out, because the locked testbench expects the released
ID (0x7A2E_0100 from the locked model package), and it would fail on this
layout as it must. Sign-off's rtl check was not run either: it compares the
layout with the project's RTL, which still holds the released ID, so it
would fail on the two registers. A real fix would change the RTL in the
project, and both would then run as usual.

Stops
-----

``make eco-stops-eoc_partition`` and ``make eco-stops-tarazed_eoc`` (together
``make eco-stops``) ran the four changes that the stage must refuse, and
each stopped before routing, with nothing written::

    eco-stops: stop_add stopped (exit 2): eco/eoc_partition/stop_add.eco:5: no free spare of sg13g2_buf_8, so strong_driver would add a cell
    eco-stops: stop_resize stopped (exit 2): eco/eoc_partition/stop_resize.eco:3: 'resize' would change a placed cell, and a metal-only change can only rewire
    eco-stops: stop_spare_in_use stopped (exit 2): eco/eoc_partition/stop_spare_in_use.eco:6: spare spare_eoc1_buf_0 is in use
    eco-stops: stop_add stopped (exit 2): eco/tarazed_eoc/stop_add.eco:5: no free spare of sg13g2_buf_8, so strong_driver would add a cell

What stays open
---------------

- The frozen tables name the nets that each change touches. A rerun on
  layouts whose nets are named otherwise must take the names from the
  stage's ``eco.tsv`` and ``rerouted.txt``.
- The ID trial names synthesis's net ``_03717_`` for the address decode,
  which holds only while the top's synthesized netlist is unchanged.
- The stage's retie of inputs that a change leaves open was not exercised
  by these trials, since each freed input was connected again.
- On an earlier build of the top, before the release, the least-hold pin
  lay in the merge, whose nearest free buffer stood 400 um away and added
  0.43 ns there. The merge's nearest paths keep too little slack for such a
  detour (the specification, "Spare cells").
