# IHP SG13G2 kit files

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
if {![info exists ::env(SRAM_DIR)]} {
  set ::env(SRAM_DIR) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}
set_thread_count $::env(NUM_CORES)

set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Liberty file names by corner
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set sram_corner_name(slow) slow_1p08V_125C
set sram_corner_name(typ) typ_1p20V_25C
set sram_corner_name(fast) fast_1p32V_m55C

# Hold uncertainty at the SRAMs' clock pins in repair
# Their fast Liberty is characterized at -55 C, the cells' at -40 C, so the
# hold they ask for at -40 C can be larger than the Liberty's. The largest
# rise of any input's hold from the fast to the typical Liberty (0.297 ns at
# the address pins, over 80 C) scaled to those 15 C gives 0.056 ns, which
# is taken as 0.06 ns on top of the clocks' 0.05 ns. A pin's uncertainty
# replaces its clock's, so the sum is set.
set sram_hold_uncertainty 0.11

proc sram_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter is_clock
}

# Time the SRAMs' inputs with their hold margin, for repair only
proc set_sram_hold_margin {} {
  set pins [sram_clock_pins]
  if {[llength $pins] == 0} {
    error "kit: no SRAM clock pin found"
  }
  set_clock_uncertainty -hold $::sram_hold_uncertainty $pins
  puts "kit: hold uncertainty $::sram_hold_uncertainty ns at [llength $pins] SRAM clock pins"
}

proc unset_sram_hold_margin {} {
  unset_clock_uncertainty -hold [sram_clock_pins]
}

proc read_kit_lefs {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $::env(SRAM_DIR)/lef/$::sram_master.lef
}

proc read_kit_libraries {{corner slow}} {
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$::corner_name($corner).lib
  read_liberty $::env(SRAM_DIR)/lib/${::sram_master}_$::sram_corner_name($corner).lib
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Lay tracks on the cells' grid
# The platform's own tracks miss the cells' pin grid, so Metal1 to Metal5 get
# the site pitch across and the row pitch along.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Source an optional hook of the layout tool for this stage
proc source_hook {stage} {
  if {[info exists ::env(PNR_HOOKS)]} {
    set hook $::env(PNR_HOOKS)/$stage.tcl
    if {[file exists $hook]} {
      puts "hook: $hook"
      uplevel #0 [list source $hook]
    }
  }
}
