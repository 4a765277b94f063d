# Refused: no spare is an sg13g2_buf_8, so the driver would be a new cell

find pin endpoint least-hold fast
find net source on endpoint
use spare sg13g2_buf_8 as strong_driver
disconnect endpoint
connect strong_driver/A source
connect strong_driver/X strong_driver_out
connect endpoint strong_driver_out
