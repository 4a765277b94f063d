# Refused: a larger flop in place of the gate enable register changes a placed cell

resize gate_enable$_DFFE_PN0P_ sg13g2_sdfrbpq_2
