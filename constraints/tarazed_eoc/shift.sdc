# Top scan shift mode

# Clocks at the 20 MHz shift rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ts_clk -period 50.0 [get_ports ts_clk]

# scan_mode holds the AXI clock gate open, so the AXI clock is core_clk itself
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 [get_pins u_axi_gate.u_cell/GCLK]

# Shift with every clock gate held open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while the chains shift
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ts_rst_n]
set_case_analysis 1 [get_ports s_axil_aresetn]

source constraints/tarazed_eoc/interface.sdc
