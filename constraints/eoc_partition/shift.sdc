# Partition scan shift mode

# Clocks at the 20 MHz shift rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ts_clk -period 50.0

# Shift with every clock gate held open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive inputs like the top's buffers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source constraints/eoc_partition/interface.sdc

# Scan chains
# The tester has 20 ns each way at the top's pins, and the top's wires to the
# partition get another 5 ns.
set scan_budget 25.0
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
