# Top abstract for hand-off

source flow/tarazed_eoc/settings.tcl
source flow/common/handoff.tcl

read_db $final_dir/$design.odb

# Write the abstract with the supply stripes as pins
# It blocks each layer in use over the whole die, Metal1 to TopMetal1, and
# keeps the signal pins and the TopMetal2 supply stripes.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
puts "handoff: $handoff_dir/$design.lef"
