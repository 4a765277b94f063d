# Power grid

source flow/tarazed_eoc/settings.tcl
read_top_libraries
read_db $pnr_dir/3_macros_pins.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails up to TopMetal1, TopMetal2 across the whole die
# The partitions block TopMetal1, so it runs in VDD and VSS pairs 80 um apart,
# one pair in each channel between partitions (x = 1,600p), to join the
# TopMetal2 stripes above them to the band. TopMetal2 alternates every 30 um,
# with one stripe centred 10 um above the partitions' lower edge, so that no
# stripe straddles that edge and loses its vias to their pins.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set tm1_offset [expr {80.0 - 2.2 - 1.0 - $core_left}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "eoc_partition"} {
    set partition_y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
  }
}
set tm2_offset [expr {fmod($partition_y + 10.0 - $core_bottom, 30.0)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 80.0 -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset $tm2_offset -starts_with GROUND -extend_to_boundary

# Give the port band both supplies on TopMetal2
# The band's TopMetal1 stripes end at the partitions, so only TopMetal2
# stripes that cross the band feed it. The pattern above puts at most one
# there, VSS at even counts from its offset, and each net that it misses gets
# a stripe of the layer's least width where the band leaves it farthest from
# the others. The grid places a stripe's centre at the offset but wants room
# for its whole width above that.
set core_top [ord::dbu_to_microns [$core yMax]]
set port_rows_y $core_top
foreach row [[ord::get_db_block] getRows] {
  set row_y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$row_y > $partition_y} {
    set port_rows_y [expr {min($port_rows_y, $row_y)}]
  }
}
set band_stripes {}
set near {}
for {set count 0} {$core_bottom + $tm2_offset + 30.0 * $count + 2.5 <= $core_top} {incr count} {
  set y [expr {$core_bottom + $tm2_offset + 30.0 * $count}]
  if {$y + 2.5 > $port_rows_y} {
    dict set band_stripes [expr {$count % 2 ? "VDD" : "VSS"}] $y
  }
  if {$y + 2.5 > $port_rows_y - 5.0} {
    lappend near $y
  }
}
set band_low [expr {$port_rows_y + 1.0}]
set band_high [expr {$core_top - 2.0}]
foreach net {VSS VDD} {
  if {[dict exists $band_stripes $net]} {
    continue
  }
  set best ""
  for {set y $band_high} {$y >= $band_low} {set y [expr {$y - 0.21}]} {
    set clearance [tcl::mathfunc::min 1e9 {*}[lmap other $near {expr {abs($y - $other)}}]]
    if {$best eq "" || $clearance > $best_clearance} {
      set best $y
      set best_clearance $clearance
    }
  }
  if {$best_clearance < 5.5} {
    error "pdn: no room for a $net stripe in the port band, [format %.2f $best_clearance] um from the next"
  }
  add_pdn_stripe -grid core -layer TopMetal2 -width 2.0 -pitch 60.0 -offset [expr {$best - $core_bottom}] \
    -number_of_straps 1 -nets $net -extend_to_boundary
  dict set band_stripes $net $best
  lappend near $best
  puts [format "pdn: port band %s stripe at y = %.2f um" $net $best]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the memories' Metal4 supply pins
# The pins of VDD! stop 47 um above the macro's edge and those of VDDARRAY!
# start at 53 um, so a 20 um pitch crosses both with each net.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partition -macro -cells eoc_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Take the via stacks of two TopMetal1 pairs out of the merge rows
# The head buses of both sides meet the merge's comparison in these rows,
# and each stack down to a rail there blocks some five Metal2 and Metal4
# tracks. Global routing was tightest beside the pairs that cross the
# comparison. With one pair freed, the count chose between two neighbours
# that nearly as many nets cross, and global routing then filled the other
# one to its reserve. Taken out at every second pair, the stacks moved the
# whole placement. The rails under the pairs are fed from the pairs 80 um
# to each side.
set block [ord::get_db_block]
set merge_fence "NULL"
foreach inst [$block getInsts] {
  if {[string match u_merge.* [$inst getName]] && [$inst getRegion] ne "NULL"} {
    set merge_fence [$inst getRegion]
    break
  }
}
if {$merge_fence eq "NULL"} {
  error "pdn: no fence holds the merge's cells"
}
set merge_rows [lindex [$merge_fence getBoundaries] 0]

# Find the TopMetal1 pairs that cross the merge rows
set stripe_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set centres {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $stripe_layer &&
          [$shape xMin] >= [$merge_rows xMin] && [$shape xMax] <= [$merge_rows xMax] &&
          [$shape yMin] < [$merge_rows yMax] && [$shape yMax] > [$merge_rows yMin]} {
        lappend centres [$shape xCenter]
      }
    }
  }
}
set pairs {}
foreach x [lsort -integer $centres] {
  if {[llength $pairs] > 0 && $x - [lindex $pairs end end] < [ord::microns_to_dbu 10.0]} {
    lset pairs end end+1 $x
  } else {
    lappend pairs [list $x]
  }
}
if {[llength $pairs] == 0} {
  error "pdn: no TopMetal1 pair crosses the merge rows"
}

# Find the two pairs that most of the merge's nets cross
# No cell is placed yet, so the cells are placed once here as the scan
# stage places them first, and go back to where they were after the count.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED PLACED}} {
    lappend movable [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
}
global_placement -density $placement_density
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set in_fence 0
  set xs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$inst getRegion] eq $merge_fence} {
      set in_fence 1
    }
    lappend xs [[$inst getBBox] xCenter]
  }
  if {$in_fence && [llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
set counted {}
foreach pair $pairs {
  set middle [expr {([lindex $pair 0] + [lindex $pair end]) / 2}]
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $middle && [lindex $span 1] > $middle} {
      incr count
    }
  }
  lappend counted [list $count $pair]
}
set busiest [lrange [lsort -integer -decreasing -index 0 $counted] 0 1]
foreach item $movable {
  lassign $item inst status x y
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Remove the grid's shapes below TopMetal1 under the pairs in the merge rows
set stripe_level [$stripe_layer getRoutingLevel]
set reach [ord::microns_to_dbu 1.1]
set freed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape yMin] < [$merge_rows yMin] || [$shape yMax] > [$merge_rows yMax]} {
        continue
      }
      set under 0
      foreach x [concat {*}[lmap item $busiest {lindex $item 1}]] {
        if {[$shape xMin] >= $x - $reach && [$shape xMax] <= $x + $reach} {
          set under 1
        }
      }
      if {!$under} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set upper [expr {$via eq "NULL" ? [[$shape getBlockVia] getTopLayer] : [$via getTopLayer]}]
        set below [expr {[$upper getRoutingLevel] <= $stripe_level}]
      } else {
        set below [expr {[[$shape getTechLayer] getRoutingLevel] < $stripe_level}]
      }
      if {$below} {
        odb::dbSBox_destroy $shape
        incr freed
      }
    }
  }
}
puts "pdn: $freed stack shapes taken out of the merge rows"
foreach item $busiest {
  lassign $item count pair
  puts [format "pdn:   under the TopMetal1 pair at x = %s um, which %d of the merge's nets cross" \
    [join [lmap x $pair {format %.1f [ord::dbu_to_microns $x]}] " and "] $count]
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
