# Refused: the copy's reset joins the register's own reset net, which already
# drives the Liberty's fanout limit of 8 pins

find net data on g_eoc[7].u_eoc.fill[0]$_DFF_PN0_/D
find net reset on g_eoc[7].u_eoc.fill[0]$_DFF_PN0_/RESET_B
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
