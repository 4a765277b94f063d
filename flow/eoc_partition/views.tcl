# Partition views for the top

source flow/eoc_partition/settings.tcl

# Time one corner alone
# With several corners loaded, a view takes the slow corner's clock-to-output
# at the fast one too, which would hide hold misses at the top.
set corner [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "slow"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/eoc_partition/views"}]
set views_stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "5_place"}]
file mkdir $views_dir

# Read the placed partition with the constraints that leave input drivers to the top
read_kit_libraries $corner
read_db $pnr_dir/$views_stage.odb
read_sdc constraints/eoc_partition/views.sdc
set_session_rc $corner
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: $views_dir/${design}_$corner.lib"

# Write the abstract once, with the slow corner
# Routing will fill every signal layer over the partition later, so the
# abstract of the unrouted layout blocks each layer in use over the whole die.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: $views_dir/$design.lef"
}
