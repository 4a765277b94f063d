Router timing on sign-off's parasitics
======================================

On release 1.1 the top's router read +0.52 ns of setup after its last stage
where sign-off read +0.225 ns. This record follows the change that makes
every layout stage time on sign-off's parasitics, and the SRAM hold margin
that came with it. Both levels were rebuilt from synthesis and timed by
sign-off's slack check alone (runs R17 and T27). Release 1.2's layouts, with
the spare cells, are in the last section.

Cause
-----

The layout stages sourced the platform's RC script: one set of wire values
at every corner, from a correlation on other designs, and 2 ohm for `Via1`
to `Via4`. The routed stages extracted with the right rules but at nominal
capacitance, while sign-off scales one extraction by 1.12 at the slow
corner and 0.88 at the fast one. The router's own extraction also differs
from sign-off's. On release 1.1's partition it read 2.9% more capacitance
in total and 7.5% more on the median net, with every engine version and
setting that it offers.

Fix
---

- Estimates take per-corner values fitted to sign-off's extraction
  (Tarazed-EOC layout parasitics, "Wires before routing").
- Each routed stage ends on OpenROAD's extraction of its DEF, as sign-off
  extracts it, one SPEF a corner.
- The top's routed repair extracts inside its own rounds and cannot scale a
  corner. It repairs hold on the kit's rules with the fast corner's
  capacitance, then setup and limits on the slow corner's. Its setup margin
  went from 0.35 to 0.15 ns and its limit margins from 15 to 5%, since they
  no longer cover the missing 12%.
- Hold repair gives the SRAMs' clock pins their own margin ("SRAM hold
  margin" below).

Router against sign-off
-----------------------

"Before" is release 1.1's layout (runs R16 and T25), timed again from the
router's last database the way its last stage did, corner by corner (its
log gave two decimals and the worst of both corners). "After" is the
rebuild. Slack in ns.

Partition:

==============  ===========  ==========  ========  ===========  ==========  ========
Check           Router,      Sign-off,   Diff.     Router,      Sign-off,   Diff.
                before       R16                   after        after
==============  ===========  ==========  ========  ===========  ==========  ========
slow setup      +1.076       +1.067      +0.009    +0.801       +0.801      0.000
slow hold       +0.166       +0.209      -0.043    +0.265       +0.265      0.000
fast setup      +2.958       +2.963      -0.005    +2.849       +2.849      0.000
fast hold       +0.057       +0.022      +0.035    +0.087       +0.088      -0.001
==============  ===========  ==========  ========  ===========  ==========  ========

Top:

==============  ===========  ==========  ========  ===========  ==========  ========
Check           Router,      Sign-off,   Diff.     Router,      Sign-off,   Diff.
                before       T25                   after        after
==============  ===========  ==========  ========  ===========  ==========  ========
slow setup      +0.519       +0.225      +0.295    +0.010       +0.010      0.000
slow hold       +0.176       +0.173      +0.003    +0.274       +0.274      0.000
fast setup      +1.571       +1.591      -0.020    +1.584       +1.574      +0.010
fast hold       +0.067       +0.095      -0.028    +0.058       +0.059      -0.001
==============  ===========  ==========  ========  ===========  ==========  ========

The router now reads every corner within 0.010 ns of sign-off. The
remaining 0.010 ns at the top's fast setup comes from the timers, not the
wires: with sign-off's own SPEF files, the router read release 1.1's
partition 0.008 ns worse at slow setup than sign-off did and matched it
within 0.001 ns on hold.

Fit of the wire values
----------------------

The values were fitted on R16's and T25's layouts (44,757 nets). The layer
capacitance against the global routes' lengths is off by 27.1% rms and
13.8% weighted by net, +0.96% in total. Resistance is off by 0.5% rms. The
placement values are off by 20.0% (signal) and 11.7% (clock) weighted by
net. The document gives the values and the method.

What the estimates still miss: the global-route estimate reads clock nets
about 20% heavier than the extraction (0.126 against 0.156 fF/um of routed
wire for signal nets), and it cannot tell them apart. On T25's layout it
read slow setup at +0.001 ns where sign-off read +0.222 ns. In the rebuild
the top's global-route stage therefore reported -0.26 ns after its repairs,
and the routed layout came out at -0.13 ns in the routed repair's reading
(about -0.06 ns at sign-off). The partition's global-route stage reported
+0.23 ns for a routed +0.80 ns.

The rebuilt layouts
-------------------

Release 1.1's targets, on the rebuild:

======================================  ==============  ===============
Target                                  Release 1.1     Rebuild
======================================  ==============  ===============
Partition setup, slow                   +1.067 ns       +0.801 ns
Partition hold, every corner            +0.022 ns       +0.088 ns
Top setup, slow                         +0.225 ns       +0.010 ns
Top hold, every corner                  +0.095 ns       +0.059 ns
Partition utilization, placed           51.8%           51.8%
Port-register skew, `make check-skew`   pass            pass (top
                                                        0.278 ns of 0.3)
Setup and hold, flat, functional mode   +0.231 and      +0.010 and
                                        +0.022 ns       +0.058 ns
Partition and top area, routed          717,380 and     723,078 and
                                        6,208,096 um2   6,222,479 um2
======================================  ==============  ===============

Both levels meet setup and hold, but the top keeps only 0.010 ns of setup.
The worst path runs from `u_rx3.done_latest[12]` into the merge. Its launch
clock arrives at 5.33 ns at the slow corner, through `clockgate$_35`
(`sg13g2_slgcp_1`, driving 0.14 pF at 0.88 ns of slew) and a far-pin
buffer, against 3.42 ns at that gate on release 1.1, while its capture
clock arrives at 1.65 ns. The tree stage built a tree whose registers'
mean arrival lies 0.24 ns later than release 1.1's on the new estimates.
The routed repair stopped at -0.10 ns in its own reading on its price of
area. Priced lower (`-area_per_period 30`, every gain taken), it reached
-0.06 ns, which sign-off reads as +0.010 ns. A larger setup margin (0.3 ns)
and level rounds ended no better.

The first rebuild also failed the port-register skew check at the top:
`frame_taken` came 0.62 ns after the port registers' mean, 16 buffers down
the ungated tree (limit 0.3 ns). The clock ECO stage delayed early
registers only. It now also moves the clock pin of a register later than
the limit up its branch, to the buffer input whose arrival comes nearest
the mean. `frame_taken` moved to `clknet_10_4__f_core_clk`, and the top's
worst offset fell to 0.278 ns. Moving every register over 0.25 ns instead
also took four frame data flops off a shared branch, and the three left on
it came 0.48 ns late.

Before that the rebuild stopped once at the global-route stop: one gcell
edge over the reserve after the repairs, with the values fitted to the
routed lengths. It did not come back with the values fitted to the global
routes' lengths.

SRAM hold margin
----------------

The banks' fast Liberty is characterized at -55 C against the cells'
-40 C. Taking the whole change of hold between the banks' typical and fast
views as temperature bounds the change over those 15 C at 0.056 ns (address
inputs: 0.297 ns over 80 C, times 15 / 80). The margin is 0.06 ns, set as
0.11 ns of hold uncertainty (the clocks' 0.05 ns and the margin) on the
SRAMs' clock pins during hold repair only. The document gives the table.

Least hold slack at an SRAM input, fast corner, from the sign-off runs'
timing reports:

=========  ==============================================  =============================================
Level      Release 1.1                                     Rebuild
=========  ==============================================  =============================================
partition  +0.022 ns, `u_bank0.u_macro/A_DIN[13]` (R16)    +0.165 ns, `u_bank1.u_macro/A_DIN[30]`
top        +0.100 ns, `u_fifo_hi.u_macro/A_DIN[24]` (T25)  +0.220 ns, `u_fifo_hi.u_macro/A_DIN[21]`
=========  ==============================================  =============================================

The partition's least hold is now +0.088 ns at a column input
(`g_eoc[0].u_eoc.in_valid`), the top's +0.059 ns at a merge scan input.

Not checked
-----------

Only sign-off's slack check ran on the rebuild, with the flat timing across
the hierarchy on those two runs (`make flat-timing-top`): setup +0.010 ns
and hold +0.058 ns in the functional mode, +4.538 ns and +0.058 ns in
shift. The whole sign-off and the pin comparison did not run. The
partition's views and hand-off SPEF are still extracted by the router,
which reads about 3% more capacitance than sign-off.

Release 1.2's layouts
---------------------

Release 1.2 adds the spare groups and writes the partition's views and
hand-off SPEF from sign-off's extraction of the routed DEF (OpenROAD's, as
sign-off runs it), so that the top is built on models that agree with the
partition's sign-off. The router's last stage prints its slack at each
corner on that extraction ("corner slack" in the route stage's log, and in
the top's clock ECO stage). Sign-off's figures are the worst of its
functional mode at each corner in the release's runs R24 and T34, from its
timing tables. Slack in ns; "before" is release 1.1, as in the tables above.

Partition:

==============  ===========  ==========  ========  ===========  ==========  ========
Check           Router,      Sign-off,   Diff.     Router,      Sign-off,   Diff.
                before       R16                   R24's        R24
                                                   layout
==============  ===========  ==========  ========  ===========  ==========  ========
slow setup      +1.076       +1.067      +0.009    +1.065       +1.071      -0.005
slow hold       +0.166       +0.209      -0.043    +0.244       +0.244      0.000
fast setup      +2.958       +2.963      -0.005    +2.937       +2.937      0.000
fast hold       +0.057       +0.022      +0.035    +0.077       +0.077      0.000
==============  ===========  ==========  ========  ===========  ==========  ========

Top:

==============  ===========  ==========  ========  ===========  ==========  ========
Check           Router,      Sign-off,   Diff.     Router,      Sign-off,   Diff.
                before       T25                   T34's        T34
                                                   layout
==============  ===========  ==========  ========  ===========  ==========  ========
slow setup      +0.519       +0.225      +0.295    +0.458       +0.460      -0.002
slow hold       +0.176       +0.173      +0.003    +0.226       +0.226      0.000
fast setup      +1.571       +1.591      -0.020    +1.631       +1.673      -0.042
fast hold       +0.067       +0.095      -0.028    +0.088       +0.088      0.000
==============  ===========  ==========  ========  ===========  ==========  ========

Every corner but one lies within 0.005 ns. The router reads the top's fast
setup 0.042 ns worse than sign-off, at the output `s_axil_awready`, which
is timed against `axi_clk`. The wires are not the cause: timing the
release's hand-off files (`make handoff-timing`) in the router's timer
gives +1.631 ns there, and in OpenROAD 26Q2, which sign-off runs, +1.671
ns. The two timers take the same launch path and the same capture clock up
to the AXI clock gate `u_axi_gate.u_cell`, but below it, on the generated
clock's own buffers and the write registers' gate, the router's timer
applies the early derate (0.95) to the capture clock and OpenROAD 26Q2 the
late one (1.05): 0.053 against 0.059 ns for the first buffer, 0.039 ns in
all. The router is the more pessimistic of the two there, so repair does
not stop short of sign-off's need.

The partition's slow setup differs by 0.005 ns at
`u_sorter.bank0_data[9]`, also with the same SPEF read by both timers.

Least hold slack at an SRAM input, fast corner, from the same runs:
+0.180 ns in the partition (`u_bank0.u_macro/B_ADDR[3]`, R24) and
+0.145 ns at the top (`u_frame_fifo.u_fifo_hi.u_macro/A_DIN[19]`, T34). The least hold of each level lies
elsewhere: +0.077 ns at `u_sorter.credit_in` in the partition and +0.088 ns
at a receiver's scan input at the top.

The top's slow setup fell from +0.713 ns (T29, on the partition's views of
the router's own extraction, which reads 2.9% more capacitance) to
+0.460 ns (T30) once the views came from sign-off's extraction. The top is
built from its floorplan on those views, and its placement and tree came
out different. Its worst path now runs from the configuration register
`u_regs.cfg_bin_shift[1]` to the enable of the clock gate `clockgate$_24`,
through 13 cells, two of them repair's inverters driving 0.30 and
0.53 pF.
