# Partition floorplan

source flow/eoc_partition/settings.tcl

read_kit_lefs
read_kit_libraries slow
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_session_rc slow

# Sum cell area as it will stand after the scan swap
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_\d)$} [$master getName] {sg13g2_s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the core height for the target utilization at the fixed width
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set sites [expr {int(floor($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set planned_area [expr {$cell_area * (1 + $repair_growth) + $macro_area}]
set rows [expr {int(ceil($planned_area / $target_utilization / $core_width / $row_height))}]

# Hold the outline frozen with the RTL
# The rows that the cells ask for are only reported: the partition keeps the
# frozen 222 rows either way, so that its outline and the top's stay as
# they were.
if {$rows != $frozen_rows} {
  puts [format "floorplan: %d rows for %.0f%% held to the frozen %d" $rows [expr {100 * $target_utilization}] $frozen_rows]
  set rows $frozen_rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, planned %.0f um2" $cell_area $macro_area $planned_area]
puts [format "floorplan: core %.2f x %.2f um (%d rows), die %.2f x %.2f um" $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
