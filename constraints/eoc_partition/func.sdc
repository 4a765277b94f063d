# Partition functional mode

source constraints/eoc_partition/views.sdc

# Drive inputs like the top's buffers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
