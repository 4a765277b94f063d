# Top parasitics and timing views for hand-off

source flow/tarazed_eoc/settings.tcl
source flow/common/handoff.tcl

# Read the routed top at one corner, with the partitions' views of that corner
read_kit_libraries $handoff_corner
read_liberty $partition_views/eoc_partition_$handoff_corner.lib
read_db $final_dir/$design.odb

# Extract the top's own wires, then time on the written file
set spef $handoff_dir/${design}_$handoff_corner.spef
write_signoff_spef $final_dir/$design.def $spef $handoff_corner $partition_views/eoc_partition.lef
read_spef $spef

# Read the functional constraints, leaving out their input drivers
# The driving cell names the slow library and would enter every input arc of
# the model, which would then read hold at the chip's pins better than it is.
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc constraints/tarazed_eoc/func.sdc
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner alone
# With several corners loaded, a model takes the slow corner's clock-to-output
# at the fast one too, which would hide hold misses at the chip.
write_timing_model -library_name ${design}_$handoff_corner $handoff_dir/${design}_$handoff_corner.lib
puts "handoff: $handoff_dir/${design}_$handoff_corner.lib"
