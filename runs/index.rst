Runs
====

Every run that decided something is listed here, failed ones too, with the
record that describes it. Slacks are at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty; hold is at the fast corner.
A dash means the stage did not reach that figure.

Layout runs
-----------

======  ===============  ======================  ==========  ========  ========  =================  =====  ===================  ===========================
Run     Level            Stage reached           WNS (ns)    TNS (ns)  Hold (ns) Overflow           DRC    Area, utilization    Record
======  ===============  ======================  ==========  ========  ========  =================  =====  ===================  ===========================
S1      both             synthesis (depth 2)     +0.20       0         --        --                 --     see record           synthesis.rst
S2      eoc_partition    synthesis, depth 1-3    +0.12       0         --        --                 --     14,069 cells         synthesis.rst
P1      eoc_partition    placement (depth 2)     +0.91       0         --        --                 --     52.5%                eoc_partition_place.rst
P2      eoc_partition    placement (depth 3)     +0.52       0         --        --                 --     52.7%                eoc_partition_place.rst
T1      tarazed_eoc      placement               +0.459      0         --        5,200 gcells       --     band 41.2%           tarazed_eoc_place.rst
R1      eoc_partition    sign-off, port buffers  +1.006      0         +0.037    0                  0      54%                  eoc_partition_route.rst
R2      eoc_partition    sign-off                +1.140      0         +0.031    0                  0      55%                  eoc_partition_route.rst
R3      eoc_partition    sign-off, all but       +1.064      0         +0.039    0                  0      54.4%                eoc_partition_route.rst
                         the figure record
R4      eoc_partition    SIGNOFF PASS            +1.024      0         +0.043    0                  0      55.3%                eoc_partition_route.rst
T2      tarazed_eoc      clock tree              +0.56       0         -0.10     1 gcell, 1 track   --     band 383 um          tarazed_eoc_route.rst
T3      tarazed_eoc      GDS, whole sign-off     see record  0         -0.027    0                  --     band 383 um          tarazed_eoc_route.rst
                         on a stale netlist
T4      tarazed_eoc      GDS, timing sign-off    +0.433      0         +0.014    0                  --     band 383 um          tarazed_eoc_route.rst
T5      tarazed_eoc      GDS, whole sign-off     +0.433      0         +0.014    0                  record band 383 um          tarazed_eoc_route.rst, run 6
T6      tarazed_eoc      GDS, slack and          +0.454      0         +0.022    0                  --     band 383 um          tarazed_eoc_route.rst, run 7
                         electrical only
======  ===============  ======================  ==========  ========  ========  =================  =====  ===================  ===========================

Functional runs
---------------

===========================  =======================================================  =========================
Run                          Result                                                   Record
===========================  =======================================================  =========================
Murphi, release and merge    clean, 10,181,528 states; nine broken variants caught     doc/models.rst
Murphi, sorter pipeline      clean, 3,571,360 states                                  doc/models.rst
Partition bench, 12 runs     pass; sort 114.94 Mhit/s, latency 3, capacity 1,024      sign-off bench check
Top bench, 9 runs            pass; 114.91 Mhit/s                                      sign-off bench check
Partition mutants            30 of 30 and 19 of 20 caught, then the last survivor     this table
                             caught by the reset run
Top mutants                  29 of 30 and 18 of 20; the three survivors are           this table
                             equivalent (see the commit that added the counters run)
Idle power                   35.3% of the workload's, then 12.9% after exact          design_review.rst, 12
                             enables on free-clock registers
===========================  =======================================================  =========================

Notes on the top runs
---------------------

T3 was routed from a netlist synthesized before the last two RTL changes,
so its equivalence with the RTL, its gate-level runs and its power failed
for that reason alone. It still showed the classes of miss that T4 keeps:
port buffers at the column ports, the frame outputs' clock skew and a clock
slew. T4 is the top rebuilt from the frozen RTL, timed by sign-off's slack,
electrical and clock checks only. T5 is the whole sign-off run after the
frame path's clock delay and the far clock pins' buffers; T6 is its layout
with a 15% margin in the routed repair. T1 to T6 are numbered 1 to 7 in the
top's own run record, which gives their figures in full.
