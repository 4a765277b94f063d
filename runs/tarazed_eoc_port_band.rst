Top level: port band, synchronized resets and the second review
================================================================

These runs took the top from the layout of run T6 to one that meets
sign-off's electrical rules, after two RTL changes from the second review
of the plan (design review 13 and 18). Slacks are from the flow at the slow
corner unless sign-off is named; hold is at the fast corner.

T7: the new RTL on the old floorplan
------------------------------------

With `cfg_bin_shift` widened to 3 bits and both resets synchronized, the
placed top missed setup by 3.10 ns on one path::

    The worst path runs from u_regs.cfg_bin_shift[2]$_DFFE_PN0P_/CLK to
    u_rx1.count[2]$_DFFE_PN0P_/D, with slack -3.102.

The merge shifted its bin mask by k on the pop path, from the
configuration register 1.2 mm away by the AXI4-Lite pins. The merge now
keeps its own 7-bit mask, loaded a cycle after a `CTRL` write. Global
routing then stopped at about 230 tracks of overflow in a column at the
east end of the upper FIFO memory (x = 3,880 to 3,910 um), where every
east-west net of the band crosses, and did not converge in 50 iterations.
That run was not repaired further: the port band below changed the
placement first.

T8: the port band, on the previous netlist
------------------------------------------

Sign-off's electrical check wants a buffer at every port that switches,
and 3,169 ports ran straight to the partitions' pins. Four rows now stand
between the partitions and the north margin, with an `sg13g2_buf_2` fixed
under each of the 3,072 north pins (29% of the band), and the 276 south
ports that switch get a buffer fixed beside their pins. Three tries were
needed:

- Left to the placer, the south buffers went up to 1.9 mm from their pins,
  and global routing overflowed by 3 tracks in the merge rows. Each is now
  fixed beside its pin.
- A capacitance repair in the clock tree stage put 40 buffers in a row on
  the released core reset, 1.07 ns past recovery. The repair moved to the
  tree hook, with the reset trees kept out.
- With a 15% slew margin that repair added 120 buffers ahead of global
  routing, which overflowed by 1 track. Slew is left to the routed repair.

=====================  ======================  ======================
Sign-off (subset)      T6                      T8
=====================  ======================  ======================
Ports with no buffer   3,169                   0
Pins over 300 fF       2 (316.7, 301.8 fF)     0
Setup, hold            +0.454, +0.022 ns       +0.488, +0.068 ns
Die                    6,400 x 1,266.06 um     6,400 x 1,287.64 um
=====================  ======================  ======================

T9: the port band with the new netlist
--------------------------------------

Three stops on the way, each cured in the flow:

- The new partition is one row taller (846.72 um), so the TopMetal2
  pattern left the port band's VDD stripe no room at its end (4.18 um from
  the next stripe). The band's stripes now go where the band leaves them
  farthest from the others.
- The tree hook's reset-tree walk matched the tie cells that hold the
  clears of the synchronized flops, and failed on their missing Q pin.
- Global routing left 9 gcell edges at the reserve, at the memories'
  corners (capacity 29, usage 29). The stage now stops only above 20 such
  edges and leaves the rest to detailed routing, which finished with no
  violation.

Sign-off of this layout failed on one antenna ratio::

    fail nets: 1 nets break an antenna rule: net44109 on Metal4 at
    u_part2/time_now[10] (ratio 200.10, at most 200.00)

The flow's check, which keeps no margin and does not see the metal behind
the pin inside the partition, found nothing. The antenna repair now runs
with its 10% margin after detailed routing in every run.

T10 and T11: the merge's markers, then the rebuilt chain
--------------------------------------------------------

The top bench's workload read 114.87 to 114.89 Mhit/s, under the
specification's 114.9, once the merge's oldest-block search had been split
into two registered steps for timing. The merge now sends a marker as soon
as every limit lies after its block, by four comparisons beside the heads'
own, and the workload reads 114.93 (114.93 to 114.97 over six seeds).
Synthesis slack at ideal clocks went from -0.25 to +0.19 ns.

===========================  ==========================================
Figure                       T11
===========================  ==========================================
Placement, `core_clk`        +1.006 ns after repair
Global route                 2 edges at the reserve, no overflow beyond
Routed (flow)                setup +0.79 ns, hold +0.08 ns
Detailed route               0 violations, 0 antenna violations
Die                          6,400 x 1,291.42 um
Band utilization             33.4% placed
===========================  ==========================================

The whole sign-off run of T11 followed the partition's SIGNOFF PASS (R5),
so LVS takes the partitions as signed off:

=============================  ==============================================
Check                          T11
=============================  ==============================================
slack                          pass: setup +0.618 ns (recovery, slow), hold
                               +0.077 ns (a FIFO memory's data pin, fast)
electrical                     pass, 0 ports without a buffer, 0 pins over
                               300 fF
lvs                            pass, 11 of 11
gatesim                        22 of 22 runs pass on both netlists; failed
                               only on its pending row, which nothing
                               failed under any more (removed)
bench, coverage, mutants       pass; coverage 100% of lines and branches
clocks, antenna, ir, power     pass
drc                            3 of 4 items pass; failed only on its pending
                               row, under which nothing failed (removed)
levels, goals                  pass; delivered 114.93 Mhit/s
verdict                        SIGNOFF FAIL, 28 passed, failed: gatesim, drc,
                               each on its stale pending row alone
=============================  ==============================================

Both failures were rows of `signoff/pending` written for misses of run T6
that this run no longer has, and a row that nothing fails under fails its
check. The rows are removed. No whole run has been made since, because the
top's DRC alone takes 86 minutes.

Sign-off's DRC takes the partitions as checked where they stand, so it does
not count three markers that the flat run of the extra rules drew in the
merged GDS, just inside the partitions' outline::

    'M3.d' Min. Metal3 area (um2) = 0.144
    (364.095,1258.9)-(364.385,1259.1), (1278.015,1258.895)-(1278.305,1259.105),
    (5164.095,1258.9)-(5164.385,1259.1)

Each is a bare Metal3 landing of 0.058 um2, just under a partition's north
output pin on Metal4 (col_token[3] of partitions 0 and 3, ts_drop[177] of
partition 0), where the router reached the pin from below through a Via3.
The router's own check reported no violation there; why it let the
landing stand was not found. These are real shapes of the merged layout,
drawn by the top's router over the partitions' pins. The fix, a Metal3
patch at such landings or pin access from above only, is not made yet.

Gate-level runs
---------------

The whole sign-off of T10 failed every gate-level run from every start::

    BENCH ERROR cycle 3: frame_valid high during the core reset

The synchronized core reset acts at its third edge, and the bench judged the
ports from that edge, where a netlist still shows its start state. From all
ones, the partition, which gate-level runs simulate from its RTL, also met
its bank-port assertion before its first reset. The bench now judges from
the cycle after the reset acts, and the assertion starts at the reset's
first falling edge. Every run then passed on the synthesized netlist from
seeds 1 and 3 and from all ones.

Not run or not passed
---------------------

- The project's skew script reads `frame_taken` 0.390 ns before the mean
  of the port registers at the slow corner (limit 0.300 ns), with the
  partitions' registers counted through their views. At the fast corner it
  passes (0.166 ns), and sign-off's clock check, which counts only the
  top's own registers, passes. It stands in `signoff/pending`.
- No whole sign-off run has followed the removal of the two stale
  pending rows, so the top has no SIGNOFF PASS yet.
- Three M3.d markers in the merged GDS, inside the partitions' outline,
  which sign-off's DRC does not count (above).
- Only one draw of the placer was routed for each of T9 to T11.
- T7 was stopped at global routing and not routed.
