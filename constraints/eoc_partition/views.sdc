# Partition functional mode without input drivers

# Clocks
# The period is 115 MHz rounded down, so that twice it meets the AXI clock's 17.391 ns at the top.
create_clock -name core_clk -period 8.6955 [get_ports core_clk]
create_clock -name ts_clk -period 25.0

# Hold the scan controls at their functional values, so that every clock gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/eoc_partition/interface.sdc

# Scan ports, timed like the rest of the south edge
set_input_delay {*}$core_outside -max $south_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $south_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
