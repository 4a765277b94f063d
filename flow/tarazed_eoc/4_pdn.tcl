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
# TopMetal2 runs east to west over the partitions and is the top's only
# supply layer above them, so it also carries the top's supply pins. Its
# offset keeps every stripe off the partitions' lower edge at y = 330 um.
# TopMetal1 runs in VDD and VSS pairs, 80 um apart, so that a pair lies at the
# centre of each channel between partitions (x = 1,600p); the partitions block
# TopMetal1, and only these pairs join the stripes above them to the band.
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set tm1_offset [expr {80.0 - 2.2 - 1.0 - $core_left}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 80.0 -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 25.0 -extend_to_boundary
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
