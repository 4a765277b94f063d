# Copy of EOC 7's fill[0] register on a spare flop, which takes over one of its loads
# The copy shares the register's data, and its clock is the root gate's, as
# the register's is. Its reset comes from the leaf of the reset tree that
# also resets EOC 7's in_valid, since the register's own leaf drives 8 pins
# already. The root gate's spare clock gate opens through a spare inverter
# whose input stays on its tie. _12182_ is synthesis's nor2 on fill[0], a
# name of this layout.

find net data on g_eoc[7].u_eoc.fill[0]$_DFF_PN0_/D
find net reset on g_eoc[7].u_eoc.in_valid$_DFF_PN0_/RESET_B
use spare sg13g2_sdfrbpq_1 as fill_copy
use spare sg13g2_inv_1 as spare_clock_open

connect fill_copy/D data
connect fill_copy/RESET_B reset
disconnect _12182_/A
connect fill_copy/Q fill_copy
connect _12182_/A fill_copy

disconnect clock_spare_gate_0/GATE
connect spare_clock_open/Y spare_clock_open
connect clock_spare_gate_0/GATE spare_clock_open
