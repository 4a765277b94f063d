# Partition clock tree

source flow/eoc_partition/settings.tcl
load_stage_corners 5_place

# Buffer every port that switches
# The top's wires then meet one buffer at each pin. The scan controls are
# under case analysis and keep the buffer trees that placement gave them.
buffer_ports -inputs -outputs
detailed_placement
read_constraints

# Build the tree from the clock pin
# The root gate and the ungated registers of the sorter share the pin's net,
# and the branches behind the root gate and the inferred gates are balanced
# against them. Without a skew bound the tree builder spends skew on data
# paths, which moves the mean arrival that the port budgets count from.
# Inverter pairs would double the tree's cells at this bound, so the tree
# is built of buffers alone.
clock_tree_synthesis \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew \
  -no_inverters
report_cts

# Time the ports from the tree's mean arrival
set clock_tree_built 1
read_constraints

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Legalize the tree's buffers
detailed_placement
read_constraints

# Repair setup
repair_timing -setup
report_worst_slack -max
report_tns

# Repair hold with the scan enable free, so that shift paths are padded too
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
unset_sram_hold_margin
set_case_analysis 0 $scan_enable

# Legalize
detailed_placement
check_placement

source_hook cts

# Report timing and area
read_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

save_stage 7_cts
