# Partition routing

source flow/eoc_partition/settings.tcl
set clock_tree_built 1
load_stage_corners 7_cts
file mkdir $pnr_dir/reports

# Route globally
# Metal2 and Metal3 keep a large share of their tracks for the detailed
# router, which spends most of its time where Metal2 is crowded.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $pnr_dir/reports/8_route_congestion.rpt -verbose
read_constraints global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair timing on the global routes
set scan_enable [get_ports scan_en]
global_route -start_incremental
repair_timing -setup
unset_case_analysis $scan_enable
set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
unset_sram_hold_margin
set_case_analysis 0 $scan_enable
detailed_placement
global_route -end_incremental
read_constraints global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair antennas
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas

# Fill the rows ahead of detailed routing
filler_placement $fill_cells
check_placement

# Route in detail
detailed_route -output_drc $pnr_dir/reports/8_route_drc.rpt -verbose 1

# Check the cells that antenna repair added, and the wires
check_placement
check_antennas -report_file $pnr_dir/reports/8_route_antennas.rpt

source_hook route

# Save the routed layout, which sign-off's extraction reads
save_stage 8_route

# Report timing on sign-off's extraction, each corner on its own
read_signoff_parasitics $pnr_dir/8_route.def $pnr_dir/spef_8_route $timing_corners
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks $timing_corners
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
