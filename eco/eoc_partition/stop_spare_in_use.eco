# Refused: the second gate names the spare that the first has taken

find pin endpoint least-hold fast
find net source on endpoint
use spare_eoc1_buf_0 as first_buffer
use spare_eoc1_buf_0 as second_buffer
disconnect endpoint
connect first_buffer/A source
connect first_buffer/X first_buffer_out
connect second_buffer/A first_buffer_out
connect second_buffer/X second_buffer_out
connect endpoint second_buffer_out
