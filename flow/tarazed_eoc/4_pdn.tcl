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
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset $tm2_offset -extend_to_boundary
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
