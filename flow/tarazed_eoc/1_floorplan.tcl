# Top floorplan

source flow/tarazed_eoc/settings.tcl

# Read the technology, cells and blocks
read_kit_lefs
read_lef $partition_views/eoc_partition.lef
read_top_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Remove the buffers of synthesis, which was blind to places
remove_buffers

# Size the die from the partition's height
set partition_master [[ord::get_db] findMaster eoc_partition]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set die_height [expr {$margin + $partition_height + $channel + $band + $margin}]
puts "floorplan: partition height $partition_height um, die $die_width x $die_height um"

# Start the core on the site grid (0.48 um) and a whole row (3.78 um)
set core_left 10.08
set core_bottom 11.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

make_kit_tracks

# Keep rows to the top band
# The partitions and their channels hold no top cells, so the rows above the
# band are removed rather than cut around the blocks.
set band_top [expr {$margin + $band}]
set removed 0
foreach row [[ord::get_db_block] getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMax]] > $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: [llength [[ord::get_db_block] getRows]] rows in the band, $removed removed above y = $band_top um"

save_stage 1_floorplan
