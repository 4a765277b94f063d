# Placement

source flow/tarazed_eoc/settings.tcl
load_stage 5_scan_chains
set block [ord::get_db_block]

# Find the port band's rows above the partitions
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eoc_partition"} {
    set partition_top [expr {max($partition_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] >= $partition_top} {
    lappend band_rows [list [ord::dbu_to_microns [$box yMin]] [$row getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
  }
}
set band_rows [lsort -real -index 0 $band_rows]
set core [$block getCoreArea]
set port_band [odb::dbRegion_create $block port_band]
odb::dbBox_create $port_band [$core xMin] [ord::microns_to_dbu [lindex $band_rows 0 0]] [$core xMax] [$core yMax]

# Sort the ports that need a buffer
# Sign-off asks for a buffer at every port that switches. The clock inputs
# get their trees instead, and scan_en and scan_mode, held by case analysis,
# get theirs from repair. The ports are buffered only now, once the chains
# have reached the top's own scan ports.
set skipped {scan_en scan_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set north {}
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$name in $skipped || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[regexp {^(col_|ts_drop)} $name]} {
    lappend north [list [ord::dbu_to_microns [[$term getBBox] xCenter]] $port]
  } else {
    lappend south $port
  }
}

# Buffer each north port in the port band beside its pin
# West to east, each buffer takes the row where it lands nearest its pin.
# It is fixed there, so that neither placement nor legalizing moves it.
set buffer_width [ord::dbu_to_microns [[[ord::get_db] findMaster $port_buffer_cell] getWidth]]
set free [lrepeat [llength $band_rows] 0.0]
set farthest 0.0
foreach item [lsort -real -index 0 $north] {
  lassign $item pin_x port
  set best -1
  for {set row 0} {$row < [llength $band_rows]} {incr row} {
    lassign [lindex $band_rows $row] y orient left right
    set wanted [expr {$left + $site_width * round(($pin_x - $buffer_width / 2 - $left) / $site_width)}]
    set x [expr {min(max($wanted, [lindex $free $row], $left), $right - $buffer_width)}]
    if {$x < [lindex $free $row] - 0.001} {
      continue
    }
    if {$best < 0 || abs($x - $wanted) < $best_offset - 0.001} {
      set best $row
      set best_offset [expr {abs($x - $wanted)}]
      set best_x $x
    }
  }
  if {$best < 0} {
    error "place: no room in the port band for the buffer of [get_full_name $port]"
  }
  lassign [lindex $band_rows $best] y orient
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
    -location [list $best_x $y] -buffer_name port_buffer -net_name port_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $best_x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  $port_band addInst $inst
  lset free $best [expr {$best_x + $buffer_width}]
  set farthest [expr {max($farthest, abs($best_x + $buffer_width / 2 - $pin_x))}]
}
puts [format "place: %d north port buffers in %d rows of the port band, at most %.2f um beside their pins" \
  [llength $north] [llength $band_rows] $farthest]

# Buffer each south port beside its pin
# Left to the placer, the scan outputs' buffers went up to 1.9 mm from their
# pins, and their long wires hung on cells that repair may not change. At
# the pin the long wire lies behind the buffer, where repair can reach it.
# A buffer whose pin lies in a fence joins that fence, and is fixed once
# legalized.
set south_buffers {}
foreach port $south {
  set term [$block findBTerm [get_full_name $port]]
  set x [ord::dbu_to_microns [[$term getBBox] xCenter]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
    -location [list $x $core_bottom] -buffer_name port_buffer -net_name port_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [ord::microns_to_dbu $x] [$core yMin]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= [ord::microns_to_dbu $x] && [ord::microns_to_dbu $x] < [$box xMax] && [$box yMin] <= [$core yMin]} {
        $region addInst $inst
      }
    }
  }
  lappend south_buffers [list $inst $term]
}
detailed_placement
set farthest 0.0
foreach item $south_buffers {
  lassign $item inst term
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set pin [$term getBBox]
  set farthest [expr {max($farthest, [ord::dbu_to_microns [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]])}]
}
puts [format "place: %d south port buffers, at most %.2f um from their pins" [llength $south] $farthest]
lassign [keep_port_buffers] kept kept_nets
puts "place: $kept port buffers and $kept_nets nets in the port band kept from repair"

# Place for timing, from the first placement
# The placer's own buffers are not kept: it builds them before the cells have
# spread, and its tree for scan_en drove flops on both sides of the memories
# from one heap of 800 buffers. repair_design buffers on the final places.

# Hold the merge rows to half full
# The merge's comparison of the four heads gathers at the fence's centre,
# where the four head buses meet, and the setup repair after the tree
# rebuilds its cones in place. Placed without a cap, those rows reached 87 to
# 92% after the tree, under TopMetal1 pairs whose stacks down to the rails
# take Metal3 and Metal5 tracks, and global routing met the reserve there.
# With the cap they stay at 60% or less. The cap is a blockage that only the
# placer reads: the legalizer takes it as a hard one, which would leave the
# fence's cells no room, so it goes once the placer is done.
set merge_fence [lindex [[$block findRegion merge_packer] getBoundaries] 0]
set merge_cap [create_blockage -region [list [ord::dbu_to_microns [$merge_fence xMin]] [ord::dbu_to_microns [$merge_fence yMin]] \
  [ord::dbu_to_microns [$merge_fence xMax]] [ord::dbu_to_microns [$merge_fence yMax]]] -max_density $merge_max_density]
global_placement -timing_driven -skip_initial_place -density $placement_density -keep_resize_below_overflow 0
odb::dbBlockage_destroy $merge_cap

# Repair slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Add the spare groups where the placed logic has settled
# The chains were stitched before this stage, and repair has buffered the
# logic, so the spares stay off both.
source flow/common/spares.tcl
insert_spares $spare_groups $pnr_dir/spares.tsv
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
# Cells and memories over the rows of the band, the partitions and the port
# band left out
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $partition_top} {
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
}
set cell_area 0
set memory_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "eoc_partition" || [$inst getRegion] eq $port_band} {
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
