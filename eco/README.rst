Metal-only changes
==================

A metal-only change rewires the spare cells of a routed level and leaves
every cell, every fill cell and the layers below Metal1 where they are. The
ECO stage reads the level's routed database (``build/<level>/final/<level>.odb``
by default), makes the connections that a change file asks for, reroutes only
the nets that it touched and writes the database, DEF, netlist and GDS into
``build/<level>/eco/<change>/``. A change file for a level lies in
``eco/<level>/<change>.eco``.

To run a change, make its GDS::

    make build/eoc_partition/eco/hold_buffer/eoc_partition.gds

The rule first times the start layout at the fast corner, then runs the
stage, then times the result at the fast and slow corners. You can set
``ECO_START_<level>`` to start from another routed database, such as the
result of an earlier change.

Change files
------------

A change file holds one command a line. Words are separated by blanks, and
``#`` starts a comment. Names are written as sign-off prints them, without
escapes. A pin is ``INSTANCE/PIN``, where the instance may be a name that a
``use`` line gave, or a pin alias.

===========================================  ====================================================
Command                                      Effect
===========================================  ====================================================
``use spare CELL-TYPE as NAME``              takes the nearest free spare of that cell type as
                                             the gate ``NAME``
``use SPARE-INSTANCE as NAME``               takes that spare, which must be free
``connect PIN NET``                          puts the pin on the net, and creates a net of a new
                                             name
``disconnect PIN``                           takes the pin off its net
``find pin ALIAS least-hold CORNER``         names the instance pin with the least hold slack at
                                             the corner, in the start layout's timing
``find net ALIAS on PIN``                    names the net on a pin of the start layout
===========================================  ====================================================

The nearest spare is the one whose distance, summed over the nets that the
gate joins, to the box round each net's other pins is least. Spares are the
instances named ``spare_*`` other than tie cells. A spare is in use once an
output drives a net, or an input other than its clock has left its spare
tie net.

The stage applies every ``disconnect`` before any ``connect``, whatever
their order in the file. A spare's input that is connected leaves its tie
net. An input that the change leaves open is tied to the nearest spare tie
net that drives fewer than 8 pins, the Liberty's fanout limit. A spare tie
net left without a load is removed, and its tie cell's output stays open.

The ``least-hold`` query reads the timing table that the make rule writes
for the start layout (``timing_start_fast.tsv``), so the change finds its
target on any layout. Sign-off's frozen check lists every net that the
change may touch by name, so a change that finds a different net must have
that list updated in its sign-off configuration.

Stops
-----

The stage stops before it routes or writes anything, with exit code 2 and a
line that starts with ``eco: stop:``, when the change

- names a command that would add, remove, resize or move a cell (``add``,
  ``remove``, ``resize``, ``swap``, ``move``, ``place``), or an unknown one,
- asks for a cell type of which no spare is free, since that would add a
  cell,
- names a spare that is in use, or an instance that is no spare,
- connects a pin that is on another net without disconnecting it first,
- leaves a net with no driver or several, or a new net with no load,
- leaves a net driving more than 8 pins, the Liberty's fanout limit,
- would change the placement of any instance in any other way.

``make eco-stops-<level>`` runs each ``stop_*.eco`` of the level and fails
unless every one of them stops. The partition's four are:

=========================  ==================================================
Change                     Refused because
=========================  ==================================================
``stop_resize.eco``        it resizes a placed flop
``stop_add.eco``           no spare is an ``sg13g2_buf_8``, so it would add a
                           cell
``stop_spare_in_use.eco``  its second gate names the spare that the first
                           has taken
``stop_fanout.eco``        the register copy's reset joins a reset leaf that
                           drives 8 pins already
=========================  ==================================================

The top's ``stop_add.eco`` is the partition's.

What the stage writes
---------------------

==========================  ==================================================
File                        Content
==========================  ==================================================
``<level>.odb``, ``.def``,  the changed layout
``.v``, ``.gds``
``start.def``               the start layout, as the stage read it
``eco.tsv``                 the spares used and the nets touched
``rerouted.txt``            the nets whose wires differ from the start's
``drc.rpt``,                the router's and the antenna check's reports
``antennas.rpt``
``timing_*.tsv``            the worst endpoints of the start and the result,
                            and the slack at the pins that the queries found
==========================  ==================================================

While the router works, the stage holds the wires of every other net that
reaches within 50 um of the touched nets' pins as fixed metal, so that the
router cannot move them to make way. Only nets with wire on Metal1 or
Metal2 within 1 um of a cell that the change joins stay free, since the way
into that cell's pins may lie under them; they are rerouted only where the
router needs their tracks. ``rerouted.txt`` lists every net that differs,
and a trial's sign-off configuration must name them all.

After routing the stage fails on any routing violation, antenna violation
or wiring fault, and when the cells, the supply nets or the pins of its DEF
differ from the start's.

Spare flops
-----------

Every spare flop of a unit sits behind that unit's spare clock gate,
``clock_spare_gate_<n>``, which is held shut: its test enable is tied low,
and its enable comes from ``clock_spare_enable_<n>``, a flop whose data and
reset are tied low. A change that takes a spare flop must open the gate in
metal. It disconnects the gate's ``GATE`` pin and drives it from a spare
inverter whose input stays on its tie, as ``register_copy.eco`` does::

    use spare sg13g2_inv_1 as spare_clock_open
    disconnect clock_spare_gate_0/GATE
    connect spare_clock_open/Y spare_clock_open
    connect clock_spare_gate_0/GATE spare_clock_open

Every spare flop of that unit is clocked from then on. Do not open the gate
by releasing its flop instead, since the gate would then open one clock
edge after power-up. The partition has one spare clock gate
(``clock_spare_gate_0``, behind ``u_root_gate``); the top has one for each
receiver's gate (0 to 3), the frame path's (4) and the AXI clock's (5).
``eoc_partition_spares.tsv`` in the hand-off names the clock net of every
spare flop.

Sign-off
--------

Each trial has its own sign-off configuration, with the level's settings,
the change's layout as its files, and a frozen table whose start is the
level's released routed DEF. The table keeps the base layers, pins, pin
order, outline and ports, freezes every metal and via layer of the level,
and lists the nets that the change touches as exceptions.

========================================  ===========================================
Configuration                             Layout
========================================  ===========================================
``signoff/eoc_partition_eco.toml``        the partition's ``hold_buffer`` change
``signoff/eoc_partition_eco_copy.toml``   the partition's ``register_copy`` change
``signoff/tarazed_eoc_eco.toml``          the top's ``hold_buffer`` change
``signoff/tarazed_eoc_eco_id.toml``       the top's ``id_change``, against the
                                          netlist synthesized from the changed RTL
========================================  ===========================================

``make signoff-eco-eoc_partition``, ``make signoff-eco-top`` and ``make
signoff-eco-eoc_partition-copy`` run the hold-buffer changes and the
register copy whole. ``make signoff-eco-top-id`` runs the groups equiv, frozen,
timing, layout and decks of the third, after ``make synth-id_change`` has
applied ``eco/id_change.patch`` to a copy of ``rtl/`` under
``build/tarazed_eoc/eco/id_change/source/`` and synthesized it into
``build/tarazed_eoc/eco/id_change/synth/``.

The changes and the frozen tables' exceptions name cells and nets of
release 1.3's candidate layouts (commit 7bc3b65). They run at commit
06a9ca5, whose partition layout is the candidate's; the released layouts
of release 1.3 (commit 9ec5ec7) name other nets, so on them each change's
targets and exceptions must be taken again from the stage's ``eco.tsv`` and
``rerouted.txt``. The trials stay out of ``make signoff`` and CI.
