# Partition views of the routed layout

source flow/eoc_partition/settings.tcl
source flow/common/parasitics.tcl

# Time one corner alone
# With several corners loaded, a view takes the slow corner's clock-to-output
# at the fast one too, which would hide hold misses at the top.
set corner [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "slow"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/eoc_partition/views"}]
file mkdir $views_dir

# Read the routed partition on this corner's parasitics
# They are extracted and scaled as sign-off and the hand-off SPEF of the
# same corner take them, so that the view and the SPEF agree.
read_kit_libraries $corner
read_db $final_dir/$design.odb
set spef $pnr_dir/views_$corner.spef
write_signoff_spef $final_dir/$design.def $spef $corner
read_spef $spef

# Read the constraints that leave input drivers to the top
set clock_tree_built 1
read_sdc constraints/eoc_partition/views.sdc

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: $views_dir/${design}_$corner.lib"

# Write the abstract once, with the slow corner
# It blocks each layer in use over the whole die, Metal1 to TopMetal1, and
# keeps the pins and the TopMetal1 supply stripes.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: $views_dir/$design.lef"
}
