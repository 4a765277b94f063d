# Partition layout settings

source flow/common/kit.tcl

set design eoc_partition
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/eoc_partition/pnr"}]
set netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "build/eoc_partition/synth/eoc_partition.v"}]
set sdc_file [expr {[info exists ::env(PARTITION_SDC)] ? $::env(PARTITION_SDC) : "constraints/eoc_partition/func.sdc"}]
file mkdir $pnr_dir

# Floorplan
set die_width 1580.0
set target_utilization 0.52
# Repair buffers are expected to add this share to the cell area after the scan swap
set repair_growth 0.03
set core_margin_x 4.8
set core_margin_y 3.78
set macro_halo 10.0
set column_pitch 100.0
set column_offset -10.0

# Routing
set signal_layers Metal2-Metal5
set north_pin_layer Metal4
set south_pin_layers {Metal2 Metal4}

# Scan
set scan_chains 10
set scan_chain_limit 500

# Read a stage's database with its timing
proc load_stage {stage {corner slow}} {
  read_kit_libraries $corner
  read_db $::pnr_dir/$stage.odb
  read_sdc $::sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
  write_db $::pnr_dir/$stage.odb
  write_def $::pnr_dir/$stage.def
  write_verilog $::pnr_dir/$stage.v
  puts "$stage: saved in $::pnr_dir"
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
