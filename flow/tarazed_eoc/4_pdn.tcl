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
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
