# Top functional mode

# Clocks
# The period is 115 MHz rounded down, so that twice it meets the AXI clock's 17.391 ns.
create_clock -name core_clk -period 8.6955 [get_ports core_clk]
create_clock -name ts_clk -period 25.0 [get_ports ts_clk]

# The AXI clock is core_clk through the gate that s_axil_aclken opens every second cycle
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_axi_gate.u_cell/GCLK]

# Hold the scan controls at their functional values, so that every clock gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/tarazed_eoc/interface.sdc

# Resets
# Each reset pin enters its synchronizer, which stands beside the pin:
# core_rst_n and s_axil_aresetn at the first stage's data input, ts_rst_n at
# its stages' clear. ts_rst_n also enters a core_clk synchronizer in ts_sync.
# Bound every pin to synchronizer path to half a core_clk period, and cut hold
# because the pins have no phase relation to any clock.
set reset_inputs [get_ports {core_rst_n ts_rst_n s_axil_aresetn}]
set_max_delay 4.35 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports carry data only while scan_en shifts, which this mode holds off.
# Their delays are the shift mode's, so the cut paths would fail at this period.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
