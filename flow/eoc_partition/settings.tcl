# Partition layout settings

source flow/common/kit.tcl
source flow/common/parasitics.tcl

set design eoc_partition
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/eoc_partition/pnr"}]
set netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "build/eoc_partition/synth/eoc_partition.v"}]
set sdc_file [expr {[info exists ::env(PARTITION_SDC)] ? $::env(PARTITION_SDC) : "constraints/eoc_partition/func.sdc"}]
file mkdir $pnr_dir

# Floorplan
set die_width 1580.0
set target_utilization 0.52
set frozen_rows 222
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

# Spare cells
# Each group: its name, the cells that it serves, how many groups share
# them west to east, and the clock gate of its flops. The sorter's pipeline
# and the banks' control are told apart by their registers' names.
set spare_groups {}
for {set column 0} {$column < 16} {incr column} {
  lappend spare_groups eoc$column [list "g_eoc\\\[$column\\\].*"] 1 u_root_gate.u_cell
}
lappend spare_groups \
  arbiter {u_arbiter.*} 1 u_root_gate.u_cell \
  sorter {u_sorter.w1_* u_sorter.sort_* u_sorter.look_* u_sorter.reach_* u_sorter.close_* u_sorter.bin_count*
    u_sorter.held_count* u_sorter.drain_* u_sorter.credit_count* u_sorter.window_active* u_sorter.shift_active*
    u_sorter.change_delay* u_sorter.evt_* u_sorter.time_valid* u_sorter.slot*} 3 u_root_gate.u_cell \
  banks {u_sorter.write_* u_sorter.read_* u_sorter.r1_* u_sorter.r2_*} 1 u_root_gate.u_cell

# The spare flops sit behind spare clock gates held shut
set spare_clock_gates 1

# Clock tree
set timing_corners {slow fast}
# Liberty's fanout limit of 8 holds on clock nets too.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.1
# Hold margin of repair on estimated wires, since no repair follows routing
set hold_margin 0.1

# Global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill, without decap cells, which break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final files
set final_dir build/eoc_partition/final

# Read a stage's database with its timing
proc load_stage {stage {corner slow}} {
  read_kit_libraries $corner
  read_db $::pnr_dir/$stage.odb
  read_sdc $::sdc_file
  set_session_rc $corner
}

# Read a stage's database at the slow and fast corners together
proc load_stage_corners {stage} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$::corner_name($corner).lib
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${::sram_master}_$::sram_corner_name($corner).lib
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  read_db $::pnr_dir/$stage.odb
  set_corner_rc $::timing_corners
  read_constraints
}

# Read the constraints on estimated wires
# Once the tree is built, the port budgets count from its mean arrival, which
# needs the wires first, and the output loads need a second estimate.
proc read_constraints {{parasitics placement}} {
  estimate_parasitics -$parasitics
  read_sdc $::sdc_file
  estimate_parasitics -$parasitics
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
