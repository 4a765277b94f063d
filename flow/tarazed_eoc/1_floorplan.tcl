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

# Size the die from the band and the partition's height
set partition_master [[ord::get_db] findMaster eoc_partition]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set memory_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
lassign [band_plan $memory_height] memory_y band_top
set die_height [expr {$band_top + $channel + $partition_height + $margin}]
puts [format "floorplan: band %.2f um, memories at y = %.2f um, partition height %.2f um, die %.2f x %.2f um" \
  [expr {$band_top - $margin}] $memory_y $partition_height $die_width $die_height]

# Start the core on the site grid (0.48 um) and a whole row (3.78 um)
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

make_kit_tracks

# Keep rows to the top band
# The partitions and their channels hold no top cells, so the rows above the
# band are removed rather than cut around the blocks.
set removed 0
foreach row [[ord::get_db_block] getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMax]] > $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: [llength [[ord::get_db_block] getRows]] rows in the band, $removed removed above y = $band_top um"

save_stage 1_floorplan
