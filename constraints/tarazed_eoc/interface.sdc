# Top uncertainty, derates and port budgets

# Clock uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks ts_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ts_clk]
set_clock_uncertainty -setup 0.52 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]
set axi_outside [at_mean_arrival axi_clk]

# Column interface, north
set column_inputs [get_ports {col_data[*] col_valid[*]}]
set_input_delay {*}$core_outside -max 4.35 $column_inputs
set_input_delay {*}$core_outside -min 0.0 $column_inputs
set_output_delay {*}$core_outside -max 4.35 [get_ports {col_token[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {col_token[*]}]

# Time stamp drops, north
set_output_delay {*}$ts_outside -max 11.0 [get_ports {ts_drop[*]}]
set_output_delay {*}$ts_outside -min 0.0 [get_ports {ts_drop[*]}]

# Frames, south
set_input_delay {*}$core_outside -max 3.5 [get_ports frame_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports frame_ready]
set frame_outputs [get_ports {frame_data[*] frame_valid}]
set_output_delay {*}$core_outside -max 3.5 $frame_outputs
set_output_delay {*}$core_outside -min 0.0 $frame_outputs

# AXI4-Lite, south
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi_outside -max 6.1 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.1 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# The clock enable gives the AXI clock's phase, so it is timed on core_clk
set_input_delay {*}$core_outside -max 6.1 [get_ports s_axil_aclken]
set_input_delay {*}$core_outside -min 0.0 [get_ports s_axil_aclken]

# Scan ports, 20 ns each way at the tester
# Chain 0 holds the ts_clk flops and chain 1 the axi_clk flops, so their
# ports are timed on those clocks and every other chain on core_clk.
set scan_budget 20.0
set core_scan_bits {}
for {set bit 2} {$bit < 52} {incr bit} {
  lappend core_scan_bits $bit
}
set core_scan_inputs [get_ports [lmap bit $core_scan_bits {string cat "scan_in\[" $bit "\]"}]]
set core_scan_outputs [get_ports [lmap bit $core_scan_bits {string cat "scan_out\[" $bit "\]"}]]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ts_outside -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ts_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ts_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ts_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$axi_outside -max $scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$axi_outside -max $scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[1]}]

# Time stamp crossing into core_clk
# Bound the Gray count to one core_clk period, so that the synchronizer sees
# each count within a cycle and time_now keeps its stated lag. Hold is cut
# because the two clocks have no phase relation.
set gray_sync [get_pins {u_ts_sync.u_gray_sync.stage1*/D}]
set_max_delay 8.6955 -ignore_clock_latency -from [get_clocks ts_clk] -to $gray_sync
set_false_path -hold -from [get_clocks ts_clk] -to $gray_sync
