# ID register: bit 8 of the read value moves to bit 9 (eco/id_change.patch)
# _03717_ is synthesis's decode of the ID register's address (read_index 0),
# which only the ID's one bits read. Bit 8 keeps its data unless the ID is
# read, nor2(!data, select); bit 9 takes its data or the select,
# inv(nor2(data, select)).

find net data8 on u_regs.s_axil_rdata[8]$_DFF_PN0_/D
find net data9 on u_regs.s_axil_rdata[9]$_DFF_PN0_/D
use spare sg13g2_inv_1 as id_data8_inverted
use spare sg13g2_nor2_1 as id_bit8
use spare sg13g2_nor2_1 as id_bit9_inverted
use spare sg13g2_inv_1 as id_bit9

disconnect u_regs.s_axil_rdata[8]$_DFF_PN0_/D
disconnect u_regs.s_axil_rdata[9]$_DFF_PN0_/D

connect id_data8_inverted/A data8
connect id_data8_inverted/Y id_data8_inverted
connect id_bit8/A id_data8_inverted
connect id_bit8/B _03717_
connect id_bit8/Y id_bit8
connect u_regs.s_axil_rdata[8]$_DFF_PN0_/D id_bit8

connect id_bit9_inverted/A data9
connect id_bit9_inverted/B _03717_
connect id_bit9_inverted/Y id_bit9_inverted
connect id_bit9/A id_bit9_inverted
connect id_bit9/Y id_bit9
connect u_regs.s_axil_rdata[9]$_DFF_PN0_/D id_bit9
