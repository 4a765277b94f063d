# Top routing

source flow/tarazed_eoc/settings.tcl
set clock_tree_built 1
load_stage_corners 7_cts
file mkdir $pnr_dir/reports
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# Put a diode beside a pin, in the pin's fence if it has one, and join it to the pin's net
proc add_diode {net x y {prefix antenna_partition}} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::diode_master "${prefix}_[incr ::diode_count]"]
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

# Count the gcell edges that the congestion report lists
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $edges
}

# Keep repairs off the port buffers and the north ports' nets
keep_port_buffers

# Protect the partitions' inputs and the gates that they drive
# The partition's abstract states no antenna area, so the router cannot see
# a long top wire that ends on a partition's gate, or a top gate whose wire
# starts in a partition. Each partition input driven from the band gets a
# diode in the band's top row under its pin, each top gate that a partition
# drives gets one beside it. Nets to the port band's buffers are left out:
# their few microns of top wire add nothing.
set diode_count 0
set partition_y [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMin]]
set top_row_y 0
foreach row [$block getRows] {
  set row_y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$row_y < $partition_y} {
    set top_row_y [expr {max($top_row_y, $row_y)}]
  }
}
foreach partition [get_cells u_part*] {
  set inst [$block findInst [get_full_name $partition]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    set in_band 0
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend cells $other
        set region [[$other getInst] getRegion]
        if {$region ne "NULL" && [$region getName] eq "port_band"} {
          incr in_band
        }
      }
    }
    if {[llength $cells] == 0 || $in_band == [llength $cells]} {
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

# Take the grid out of the empty places between and beside the memories
# The TopMetal1 pairs at x = 2,476.8, 3,196.8 and 3,916.8 um cross the gap
# between the memories and the thinned corners at their upper outer ends.
# Each of their stacks down to a rail blocks some five Metal2 and Metal4
# tracks, which left 12 to 16 tracks in the cells where the nets between the
# merge rows and the band turn up past the memories, against 20 elsewhere.
# No cell stands in these places, so every grid shape below the TopMetal1
# stripes that lies wholly inside one goes, and with it the gap's rows and
# rails, which feed nothing. The corners' rails run on and stay fed from the
# next pairs 80 um out. This is done only now, once the places are known to
# be empty, because the wire estimates of placement and of the tree's
# repairs read the grid too.
proc holds_cells {box} {
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc inside {shape box} {
  return [expr {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]}]
}

set stripe_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set top_level [$stripe_layer getRoutingLevel]
set grid_shapes 0
set empty_rows 0
foreach blockage [$block getBlockages] {
  set place [$blockage getBBox]
  if {[$blockage isSoft] || [holds_cells $place]} {
    continue
  }
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {![inside $shape $place]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set upper [expr {$via eq "NULL" ? [[$shape getBlockVia] getTopLayer] : [$via getTopLayer]}]
          set kept [expr {[$upper getRoutingLevel] > $top_level}]
        } else {
          set kept [expr {[[$shape getTechLayer] getRoutingLevel] >= $top_level}]
        }
        if {!$kept} {
          odb::dbSBox_destroy $shape
          incr grid_shapes
        }
      }
    }
  }
  # End the TopMetal1 stripes that rise into a thinned corner at its foot
  # Above its foot a corner's stripe feeds no rail, and the pair still took
  # the TopMetal1 tracks of the two cells beside the memory's edge, where
  # the last track overflowed.
  if {[$blockage getMaxDensity] > 0} {
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia]} {
            if {[inside $shape $place]} {
              odb::dbSBox_destroy $shape
              incr grid_shapes
            }
            continue
          }
          if {[$shape getTechLayer] eq $stripe_layer && [$shape xMin] >= [$place xMin] && [$shape xMax] <= [$place xMax] &&
              [$shape yMin] < [$place yMin] && [$shape yMax] > [$place yMin] && [$shape yMax] <= [$place yMax]} {
            odb::dbSBox_create $wire $stripe_layer [$shape xMin] [$shape yMin] [$shape xMax] [$place yMin] [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
            incr grid_shapes
          }
        }
      }
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $place]} {
      odb::dbRow_destroy $row
      incr empty_rows
    }
  }
}
puts "route: $grid_shapes grid shapes and $empty_rows rows taken out of the empty places at the memories"
check_power_grid -net VDD
check_power_grid -net VSS

# Route globally
set_layer_adjustments
set congestion_report $pnr_dir/reports/8_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
read_constraints global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Stop on any gcell edge at or over the reserve
set congested_edges [overflow_edges $congestion_report]
puts "route: $congested_edges gcell edges at or over the reserve after global routing"
if {$congested_edges > 0} {
  error "route: global routing overflows on $congested_edges edges, see $congestion_report"
}

# Repair timing on the global routes
set scan_enable [get_ports scan_en]
global_route -start_incremental
repair_timing -setup
unset_case_analysis $scan_enable

# Time hold from the scan inputs and to the scan outputs as shift does
# The functional constraints cut these ports, so the tree left the first
# flop of each chain to be clocked up to 0.5 ns after the tester's data.
# The exceptions come back with the constraints' next reading.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
unset_sram_hold_margin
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

# Stop on any edge that the repairs' global routes put at or over the reserve
set congested_edges [overflow_edges $congestion_report]
puts "route: $congested_edges gcell edges at or over the reserve after the repairs"
if {$congested_edges > 0} {
  error "route: the repairs' global routes overflow on $congested_edges edges, see $congestion_report"
}

# Fill the rows ahead of detailed routing
filler_placement $fill_cells
check_placement

# Route in detail
detailed_route -output_drc $pnr_dir/reports/8_route_drc.rpt -verbose 1

source_hook route

# Repair the antennas that the last routes left
# Routes made after the antenna repair can break the rule again: one scan
# input ran 1.6 mm on TopMetal1 to its first flop, for a ratio of 1,685
# against 200. The repair places no diode inside a fence, where that flop
# stands, so each gate named in the report also gets one beside it. The fill
# makes way for the repair and comes back after it.
# The repair runs with its margin even when the check finds nothing, because
# the check keeps none, and the partition's abstract leaves out the metal
# behind each pin inside the block, which sign-off adds: a partition input
# passed here at a ratio that sign-off read as 200.10 against 200.
set antenna_report $pnr_dir/reports/8_route_antennas.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
remove_fillers
repair_antennas $antenna_cell -ratio_margin $antenna_margin
if {$antenna_violations > 0} {
  set file [open $antenna_report]
  set text [read $file]
  close $file
  foreach {match inst_name pin_name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/(\S+)\s} $text] {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      add_diode [[$inst findITerm $pin_name] getNet] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] antenna_route
    }
  }
}
detailed_placement
global_connect
filler_placement $fill_cells
detailed_route -output_drc $pnr_dir/reports/8_route_drc.rpt -verbose 1

# Check the cells that the repairs added, and the wires
check_placement
check_antennas -report_file $pnr_dir/reports/8_route_antennas.rpt
set drc_report $pnr_dir/reports/8_route_drc.rpt
drt::check_drc -output_file $drc_report
if {[file size $drc_report] > 0} {
  error "route: detailed routing left violations, see $drc_report"
}

# Save the routed layout, which sign-off's extraction reads
save_stage 8_route

# Report timing on sign-off's extraction, each corner on its own
read_signoff_parasitics $pnr_dir/8_route.def $pnr_dir/spef_8_route $timing_corners $partition_views/eoc_partition.lef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
