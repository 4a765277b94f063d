# Top routing

source flow/tarazed_eoc/settings.tcl
set clock_tree_built 1
load_stage_corners 7_cts
file mkdir $pnr_dir/reports
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# Put a diode beside a pin, in the pin's fence if it has one, and join it to the pin's net
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::diode_master "antenna_partition_[incr ::diode_count]"]
  $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= [ord::microns_to_dbu $x] && [ord::microns_to_dbu $x] < [$box xMax] &&
          [$box yMin] <= [ord::microns_to_dbu $y] && [ord::microns_to_dbu $y] < [$box yMax]} {
        $region addInst $diode
        return
      }
    }
  }
}

proc overflows {report} {
  return [expr {[file exists $report] && [file size $report] > 0}]
}

# Protect the partitions' inputs and the gates that they drive
# The partition's abstract states no antenna area, so the router cannot see
# a long top wire that ends on a partition's gate, or a top gate whose wire
# starts in a partition. Each partition input driven from the band gets a
# diode in the band's top row under its pin, each top gate that a partition
# drives gets one beside it. Nets to ports are left out: their 10 um of top
# wire add nothing.
set diode_count 0
set top_row_y 0
foreach row [$block getRows] {
  set top_row_y [expr {max($top_row_y, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
}
foreach partition [get_cells u_part*] {
  set inst [$block findInst [get_full_name $partition]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend cells $other
      }
    }
    if {[llength $cells] == 0} {
      continue
    }
    if {[$term isInputSignal]} {
      add_diode $net [ord::dbu_to_microns [[$term getBBox] xCenter]] $top_row_y
    } else {
      foreach load $cells {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          add_diode $net [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]
        }
      }
    }
  }
}
puts "route: $diode_count diodes at the partitions' pins and loads"
global_connect
detailed_placement
check_placement

# Route globally
set_layer_adjustments
set congestion_report $pnr_dir/reports/8_route_congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
read_constraints global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Stop on overflow, which detailed routing would turn into violations
if {[overflows $congestion_report]} {
  error "route: global routing overflows, see $congestion_report"
}

# Repair timing on the global routes
set scan_enable [get_ports scan_en]
global_route -start_incremental
repair_timing -setup
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $scan_enable
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
read_constraints global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair antennas
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_antennas
if {[overflows $congestion_report]} {
  error "route: global routing overflows after repairs, see $congestion_report"
}

# Fill the rows ahead of detailed routing
filler_placement $fill_cells
check_placement

# Route in detail
detailed_route -output_drc $pnr_dir/reports/8_route_drc.rpt -verbose 1

# Check the cells that antenna repair added, and the wires
check_placement
check_antennas -report_file $pnr_dir/reports/8_route_antennas.rpt

source_hook route

# Save before extraction, which drops the router's patches
save_stage 8_route

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
