# Spare buffer ahead of the endpoint with the least hold slack at the fast corner

find pin endpoint least-hold fast
find net source on endpoint
use spare sg13g2_buf_2 as hold_buffer
disconnect endpoint
connect hold_buffer/A source
connect hold_buffer/X hold_buffer_out
connect endpoint hold_buffer_out
