# Top constraints for hand-off

source flow/tarazed_eoc/settings.tcl
source flow/common/handoff.tcl

# Read the routed top on its slow parasitics
read_top_libraries
read_db $final_dir/$design.odb
read_spef $handoff_dir/${design}_slow.spef

# Write one mode's constraints as the routed layout resolves them
# The port budgets count from the registers' mean clock arrival, which the
# written file names as a reference pin.
set clock_tree_built 1
read_sdc constraints/tarazed_eoc/$handoff_mode.sdc
write_sdc $handoff_dir/${design}_$handoff_mode.sdc
puts "handoff: $handoff_dir/${design}_$handoff_mode.sdc"
report_worst_slack -max
report_worst_slack -min
