# Partition power grid

source flow/eoc_partition/settings.tcl
load_stage 3_macros_pins

# Connect every supply pin
# The banks' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build cell rails up to TopMetal1, whose stripes are the supply pins
# The top reaches these stripes from TopMetal2, so the partition has no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each bank's Metal4 supply pins with Metal5 straps
define_pdn_grid -name banks -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Check that each supply net is whole
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 4_pdn
