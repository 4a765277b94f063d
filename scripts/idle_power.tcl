# Standard-cell power of one activity file

source flow/common/kit.tcl

# Read the typical corner and the chip's netlist with plain names
read_kit_lefs
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_name(typ).lib
read_liberty $::env(SRAM_DIR)/lib/${sram_master}_$sram_corner_name(typ).lib
read_verilog $::env(POWER_PARTITION_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design tarazed_eoc

# Clocks at their functional periods
create_clock -name core_clk -period 8.6955 [get_ports core_clk]
create_clock -name ts_clk -period 25.0 [get_ports ts_clk]

# Annotate the simulated activity and sum the cells, memories aside
read_vcd -scope tarazed_eoc_tb/dut $::env(POWER_VCD)
report_power
report_power -format json > $::env(POWER_JSON)
puts "power: figures written to $::env(POWER_JSON)"
