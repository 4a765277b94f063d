# Placement

source flow/tarazed_eoc/settings.tcl
load_stage 5_scan_chains

# Place for timing, from the first placement
# The placer's own buffers are not kept: it builds them before the cells have
# spread, and its tree for scan_en drove flops on both sides of the memories
# from one heap of 800 buffers. repair_design buffers on the final places.
global_placement -timing_driven -skip_initial_place -density $placement_density -keep_resize_below_overflow 0

# Repair slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on placed wires, ahead of the clock tree
estimate_parasitics -placement
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts [format "place: worst setup slack %.3f ns before setup repair" [get_property $worst slack]]
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing by clock
set reports $pnr_dir/reports
file mkdir $reports
estimate_parasitics -placement
foreach clock {core_clk axi_clk ts_clk} {
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  puts [format "place: %s worst setup slack %.3f ns" $clock [get_property $worst slack]]
}
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/6_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_violators.txt

# Report the band's utilization
# Cells and memories over the rows of the band, the partitions left out
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0
set memory_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "eoc_partition"} {
    continue
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set band_area [expr {$row_area + $memory_area}]
puts [format "place: band utilization %.1f%% (cells %.0f um2, memories %.0f um2, band %.0f um2)" \
  [expr {100.0 * ($cell_area + $memory_area) / $band_area}] $cell_area $memory_area $band_area]

# Check the scan enable's tree
set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins directly"

# Route a copy globally, and list the nearest paths
set_layer_adjustments
source_hook place

save_stage 6_place
