# Partition parasitics for hand-off

source flow/eoc_partition/settings.tcl
source flow/common/handoff.tcl

# Read the routed partition at one corner
read_kit_libraries $handoff_corner
read_db $final_dir/$design.odb

write_signoff_spef $final_dir/$design.def $handoff_dir/${design}_$handoff_corner.spef $handoff_corner
