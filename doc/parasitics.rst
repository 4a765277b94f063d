Tarazed-EOC layout parasitics
=============================

Every layout stage that times or repairs the design reads wires at the
corner it times, with the values that sign-off reads there. Sign-off
extracts the routed DEF once with the kit's extraction rules
(`rcx_patterns.rules`) and the cut resistance of the technology LEF, and
scales the capacitance of that one extraction for each corner. Resistance
is not scaled.

========  ===============  ==========================
Corner    Capacitance      Used by the layout stages
========  ===============  ==========================
`slow`    1.12 x           setup, limits
`typ`     1.00 x           views only
`fast`    0.88 x           hold
========  ===============  ==========================

The cut resistance is 22 ohm for `Cont`, 20 ohm for `Via1` to `Via4`,
4.0 ohm for `TopVia1` and 2.2 ohm for `TopVia2`. The platform's RC script,
which the stages sourced up to release 1.1, sets `Via1` to `Via4` to 2 ohm,
uses one set of values at every corner, and is no longer read.

Wires before routing
--------------------

Placement, the clock tree and the repairs after global routing estimate
their wires. Each timing corner gets its own values (`set_layer_rc` and
`set_wire_rc` with `-corner`), and a stage that times one corner alone
takes that corner's values. The values are fitted to sign-off's extraction
and written to `flow/common/wire_rc.tcl` by `flow/common/fit_wire_rc.py`.
You regenerate them from both routed levels with `make fit-wire-rc`, which
takes the layouts under `FIT_BUILD` (the build folder by default).

The generator extracts each level's final DEF as sign-off does and reads
each net's total capacitance and the sum of its resistors. The layout tool
writes, for the same routed database, the length of each net's global
route on each layer and the length that the placement estimate takes. A
least-squares fit over every net of 5 um or more then gives:

- the capacitance per um of each layer, against the global routes' lengths,
- the resistance per um of each layer and the resistance of each cut,
  against the routed wires and vias,
- one capacitance and resistance per um for signal and for clock wires,
  against the placement estimate's lengths, vias included.

The committed values were fitted on release 1.1's routed partition and top,
the layouts of sign-off runs R16 and T25 (44,757 nets). At the typical
corner they are:

============  =============  ==========  ==================================
Layer         Capacitance    Resistance  Release 1.1 (platform script)
============  =============  ==========  ==================================
Metal2        0.153 fF/um    0.439 ohm   0.169 fF/um, 2.54 ohm
Metal3        0.160 fF/um    0.442 ohm   0.183 fF/um, 1.54 ohm
Metal4        0.141 fF/um    0.434 ohm   0.166 fF/um, 0.63 ohm
Metal5        0.142 fF/um    0.441 ohm   0.086 fF/um, 0.68 ohm
TopMetal1     0.166 fF/um    0.008 ohm   none
Via1 to Via4  --             20.1 ohm    2 ohm
TopVia1       --             4.18 ohm    0.4 ohm
Signal wires  0.162 fF/um    1.14 ohm    0.173 fF/um, 2.07 ohm
Clock wires   0.131 fF/um    1.42 ohm    0.145 fF/um, 2.49 ohm
============  =============  ==========  ==================================

Resistance is per um. The slow and fast corners take 1.12 and 0.88 times
the capacitance.

The fit errors, fitted minus extracted:

=========================================  ==============  ================  ========
Fit                                        RMS by net      Weighted by net   Total
=========================================  ==============  ================  ========
Layer capacitance on global routes         27.1%           13.8%             +0.96%
(partition +0.32%, top +1.24% in total)
Layer and cut resistance on routed wires   0.5%            0.2%              +0.01%
Signal wires on placement lengths          38.1%           20.0%             +1.59%
Clock wires on placement lengths           15.0%           11.7%             +2.20%
=========================================  ==============  ================  ========

The error by net is large because a net's capacitance depends on its
neighbours, which no per-length value sees. The weighted figure divides the
summed absolute error by the summed capacitance.

The global-route estimate cannot tell clock from signal nets. Clock nets
carry 0.126 fF/um of routed wire against 0.156 fF/um for signal nets, so the
layer values read clock nets about 20% heavier than the extraction does, and
long clock branches arrive late in the estimate. On release 1.1's routed top
the global-route estimate read slow setup at +0.001 ns where sign-off read
+0.222 ns, and the placement estimate read +0.285 ns. With the values fitted
to the routed lengths instead of the global routes' lengths, the
global-route estimate read -0.064 ns.

Wires after routing
-------------------

The layout tool's own extraction reads more capacitance than sign-off's on
the same wires: 2.9% more in total on release 1.1's partition, 7.5% more on
the median net. None of its settings or engine versions matched sign-off's.
So each routed stage (the partition's routing and the top's routing and
clock ECO) ends by writing its DEF, extracting it with OpenROAD exactly as
sign-off does in `flow/common/extract_corners.tcl`, reading each corner's
SPEF for that corner alone, and reading the constraints again, since the
port budgets count from the clocks' mean arrival on the wires at hand. The
stage then prints the worst slack of each corner::

    corner slack: slow setup 0.801
    corner slack: slow hold 0.265
    corner slack: fast setup 2.849
    corner slack: fast hold 0.087

The top's routed repair and its ECO routing extract inside their own loops,
and hand one extraction to every corner. They read the kit's rules with one
corner's capacitance scale applied to every capacitance of the rules, which
scales the extraction by the same factor: hold is repaired on the fast
corner's rules, then setup and the limits on the slow corner's. Their
extraction still reads the tool's own, about 3% more capacitance than
sign-off's.

SRAM hold margin
----------------

The SRAMs' fast Liberty view is characterized at 1.32 V and -55 C, and the
cells' at 1.32 V and -40 C (datasheet of RM_IHPSG13_2P_512x32_c2_bm_bist,
"Characterization Corners"). The banks' hold requirement at -40 C can
therefore be larger than the Liberty states. The Liberty views give hold at
three corners only, which differ in process, voltage and temperature
together, so the share of temperature cannot be separated. Its upper bound
takes the whole change of hold from the typical view (25 C) to the fast view
(-55 C) as temperature, and scales it to the 15 C between -55 C and -40 C.
The largest change, over every entry of each input's hold tables, is at the
address pins:

=======================  ===========  ===========  ==========  ===================
Inputs (A and B ports)   Typical      Fast         Largest     Over 15 C
                                                   change      (x 15 / 80)
=======================  ===========  ===========  ==========  ===================
`ADDR`                   0.521 ns     0.337 ns     0.297 ns    0.056 ns
`DIN`, `BM`              0.582 ns     0.355 ns     0.274 ns    0.051 ns
`WEN`, `REN`, `MEN`      0.271 ns     0.185 ns     0.188 ns    0.035 ns
=======================  ===========  ===========  ==========  ===================

The typical and fast columns give the hold at 0.0656 ns of slew on both
pins (the largest of each group), and the change is the largest over the
tables. The BIST inputs have the same tables. The margin is taken as
0.06 ns.

Every hold repair, before and after routing, sets a hold uncertainty of
0.11 ns on the SRAMs' clock pins: the clocks' 0.05 ns and the margin. A
pin's uncertainty replaces its clock's, so the sum is set. The uncertainty
is removed after each repair, and no report or view holds it. The rest of
the design keeps the repair's own hold margin of 0.1 ns before routing and
0.05 ns in the top's routed repair.
