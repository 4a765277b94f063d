# Top layout settings

source flow/common/kit.tcl

set design tarazed_eoc
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/tarazed_eoc/pnr"}]
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/tarazed_eoc/synth/tarazed_eoc.v"}]
set sdc_file [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/tarazed_eoc/func.sdc"}]
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/eoc_partition/views"}]
file mkdir $pnr_dir

# Floorplan
set die_width 6400.0
set margin 10.0
set channel 20.0
set band 300.0
set signal_layers Metal2-TopMetal1

proc read_top_libraries {} {
  read_kit_libraries slow
  read_liberty $::partition_views/eoc_partition_slow.lib
}

# Read a stage's database with its timing
proc load_stage {stage} {
  read_top_libraries
  read_db $::pnr_dir/$stage.odb
  read_sdc $::sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

proc save_stage {stage} {
  write_db $::pnr_dir/$stage.odb
  write_def $::pnr_dir/$stage.def
  puts "$stage: saved in $::pnr_dir"
}
