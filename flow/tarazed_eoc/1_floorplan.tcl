# Top floorplan

source flow/tarazed_eoc/settings.tcl

# Read the technology, cells and blocks
read_kit_lefs

# Read the partition's abstract with its gate areas on every layer
# The abstract gives each pin's gate area on the layer through which the
# partition reaches its gates, and the router then takes a long top wire on
# a lower layer as harmless. Sign-off's antenna check counts the gate on
# every layer, so the router reads a copy that does too.
set abstract [open $partition_views/eoc_partition.lef]
set text [read $abstract]
close $abstract
regsub -all -line {^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+} $text {\1} text
set antenna_abstract $pnr_dir/eoc_partition_antenna.lef
set abstract [open $antenna_abstract w]
puts -nonewline $abstract $text
close $abstract
read_lef $antenna_abstract
read_top_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_session_rc slow

# Remove the buffers of synthesis, which was blind to places
remove_buffers

# Size the die from the band, the partition's height and the port band
set partition_master [[ord::get_db] findMaster eoc_partition]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set memory_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
lassign [band_plan $memory_height] memory_y band_top
lassign [north_plan $band_top $partition_height] partition_y port_rows_y die_height
set partition_top [expr {$partition_y + $partition_height}]
puts [format "floorplan: band %.2f um, memories at y = %.2f um, partition height %.2f um, port band %.2f um, die %.2f x %.2f um" \
  [expr {$band_top - $margin}] $memory_y $partition_height [expr {$die_height - $margin - $partition_top}] $die_width $die_height]

# Start the core on the site grid (0.48 um) and a whole row (3.78 um)
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

make_kit_tracks

# Keep rows to the top band and the port band
# The partitions and their channels hold no top cells, so the rows between
# the bands are removed rather than cut around the blocks.
set removed 0
set port_band_rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] >= $port_rows_y - 0.001} {
    incr port_band_rows
  } elseif {[ord::dbu_to_microns [$box yMax]] > $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "floorplan: %d rows in the band, %d in the port band from y = %.2f um, %d removed between them" \
  [expr {[llength [[ord::get_db_block] getRows]] - $port_band_rows}] $port_band_rows $port_rows_y $removed]
if {$port_band_rows != $port_rows} {
  error "floorplan: $port_band_rows rows in the port band, $port_rows planned"
}

save_stage 1_floorplan
