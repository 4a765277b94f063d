# Top layout settings

source flow/common/kit.tcl
source flow/common/parasitics.tcl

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
set core_left 10.08
set core_bottom 11.34
set row_height 3.78
set halo 4.0

# Rows of the band under and over the frame FIFO's memories
# The rows under the memories hold the FIFO's read path, each bit under its
# pins: the read data, prefetch and output registers with their muxes and a
# tie cell for each constant pin, about 37,000 um2 over the memories' width.
# The rows over them hold the merge and the packer, whose buses from the
# outer receivers turn round the memories' upper corners. The counts follow
# the nets that cross the band beside the memories' ends, 170 to 250 under
# them and 250 to 380 over them with the channel; with 14 and 16 rows global
# routing overflowed by 2,000 to 6,000 tracks.
set read_rows 16
set merge_rows 24
# Highest cell density that placement leaves in the merge rows, in percent
set merge_max_density 50
set memory_gap 20.0
# Global routing cells are 7.2 um on a side here
set gcell 7.2

# Height of the memories' feet and of the band's top
proc band_plan {memory_height} {
  set memory_y [expr {$::core_bottom + $::read_rows * $::row_height + $::halo}]
  set rows_below_merge [expr {ceil(($memory_y + $memory_height + $::halo - $::core_bottom) / $::row_height)}]
  set band_top [expr {$::core_bottom + ($rows_below_merge + $::merge_rows) * $::row_height}]
  return [list $memory_y $band_top]
}

# Rows of the port band between the partitions and the north margin
# Each north port has its buffer there, beside its pin: 3,072 of
# sg13g2_buf_2 take 7,373 um of row, 29% of four rows across the die.
set port_rows 4
set port_buffer_cell sg13g2_buf_2

# Foot of the partitions, foot of the port band and height of the die
# The port band starts on the first whole row above the partitions' halo,
# since the rows are cut at the halo round every block.
proc north_plan {band_top partition_height} {
  set partition_y [expr {$band_top + $::channel}]
  set partition_top [expr {$partition_y + $partition_height + $::halo}]
  set rows_y [expr {$::core_bottom + ceil(($partition_top - $::core_bottom) / $::row_height - 1e-6) * $::row_height}]
  set die_height [expr {$rows_y + $::port_rows * $::row_height + $::margin}]
  return [list $partition_y $rows_y $die_height]
}

# The AXI4-Lite pins sit under partition 0's east half, with the registers
# and counters fenced beside them, so that the rows west of the memories are
# left to the receive FIFOs. Next to the memories, they had pushed the
# western FIFOs 600 um out; unfenced, they drew receiver 1's FIFO east.
set axi_pins_x 1100.0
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
  set_session_rc slow
  set_routing_layers -signal $::signal_layers
}

# Read a stage's database at the slow and fast corners together
proc load_stage_corners {stage} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$::corner_name($corner).lib
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${::sram_master}_$::sram_corner_name($corner).lib
    read_liberty -corner $corner $::partition_views/eoc_partition_$corner.lib
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  read_db $::pnr_dir/$stage.odb
  set_corner_rc $::timing_corners
  set_routing_layers -signal $::signal_layers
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

# Keep the port buffers from repair, and the nets of those in the port band
# Hold repair once padded the column lines with buffers from the band under
# the partitions, 850 um away, whose wires crossed the partitions.
proc keep_port_buffers {} {
  set kept 0
  set nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_buffer* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
    set region [$inst getRegion]
    if {$region eq "NULL" || [$region getName] ne "port_band"} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        incr nets
      }
    }
  }
  return [list $kept $nets]
}

# Give global routing the tracks that detailed routing leaves it
proc set_layer_adjustments {} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Placement
set placement_density 0.6

# Scan
set scan_chain_limit 500

# Spare cells
# Each group: its name, the cells that it serves, how many groups share
# them west to east, and the clock gate of its flops. The frame FIFO's
# control is its pointers, counts and flags, without the read path's words.
# The merge and the packer share one group, since a group for each filled
# the crowded rows over the memories until global routing met the reserve.
set spare_groups {}
foreach receiver {0 1 2 3} {
  lappend spare_groups rx$receiver [list u_rx$receiver.*] 1 u_rx$receiver.u_rx_gate.u_cell
}
lappend spare_groups \
  merge {u_merge.* u_packer.*} 1 u_path_gate.u_cell \
  fifo {u_frame_fifo.*ptr* u_frame_fifo.level* u_frame_fifo.stored* u_frame_fifo.in_flight* u_frame_fifo.buffer_count*
    u_frame_fifo.read_pending* u_frame_fifo.*valid*} 2 u_path_gate.u_cell \
  regs {u_regs.* u_counters.*} 1 u_axi_gate.u_cell

# The spare flops sit on their unit gates' clocks, as gating them saves
# 0.07 mW of the block's workload, and their gates took the merge's and the
# frame FIFO's spare flops off their units' clock
set spare_clock_gates 0

# Clock tree
set timing_corners {slow fast}
# Liberty's fanout limit of 8 holds on clock nets too.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Hold margin of repair on estimated wires
set hold_margin 0.1

# Global routing
# Metal3 and Metal5 are the band's only horizontal signal layers, and over the
# memories TopMetal1 is the only vertical one, whose rules (1.64 um wide and
# apart) leave 2.2 tracks in a 7.2 um cell. With the trial's 0.5 on Metal3
# and 0.15 above, the rows over and under the memories overflowed by 600 to
# 1,300 tracks after the clock tree; what was left sat at the via stacks of
# the grid's first stripes inside the memories' ends, the memories' upper
# corners and the gap between them. With 0.55 on Metal2 and 0.2 on Metal3,
# seven layouts of release 1.3's power work ended global routing with 1 to
# 17 gcell edges at the reserve, each time in another place (the channel at
# the merge's west entry, the memories' corners), with free tracks left on
# every edge; 0.5 and 0.15 routed with none.
set layer_adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.1 Metal5 0.05 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill, without decap cells, which break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final files
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/tarazed_eoc/final"}]

# Sort the top's scan flops by clock
# axi_clk is core_clk through u_axi_gate, so its flops are taken out of
# core_clk's set.
proc scan_flops_by_clock {} {
  set block [ord::get_db_block]
  foreach clock {ts_clk axi_clk core_clk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops($clock) [get_full_name $cell]
      }
    }
  }
  set others [concat $flops(ts_clk) $flops(axi_clk)]
  set flops(core_clk) [lmap name $flops(core_clk) {expr {$name in $others ? [continue] : $name}}]
  return [array get flops]
}

# List the top's own scan inputs: the bits that reach no partition
proc top_scan_ports {} {
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} {
      continue
    }
    set to_partition 0
    foreach iterm [[$term getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "eoc_partition"} {
        set to_partition 1
      }
    }
    if {!$to_partition} {
      lappend ports [list $bit [$term getName]]
    }
  }
  return [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]
}

# Give each of the top's chains its clock
# ts_clk's chains take the lowest bits, then axi_clk's, and core_clk the rest,
# so that the constraints can name each chain's clock by its bit.
proc scan_chain_clocks {flops chain_count} {
  foreach clock {ts_clk axi_clk core_clk} {
    set count($clock) [llength [dict get $flops $clock]]
    set needed($clock) [expr {($count($clock) + $::scan_chain_limit - 1) / $::scan_chain_limit}]
  }
  set clocks [concat [lrepeat $needed(ts_clk) ts_clk] [lrepeat $needed(axi_clk) axi_clk]]
  set core_needed $needed(core_clk)
  set left [expr {$chain_count - [llength $clocks]}]
  puts "scan: $count(core_clk) flops on core_clk, $count(axi_clk) on axi_clk, $count(ts_clk) on ts_clk;\
    $chain_count chains, core_clk needs $core_needed"
  if {$left < $core_needed} {
    error "scan: the top's $chain_count scan ports cannot hold chains of $::scan_chain_limit flops of one clock;\
      [expr {[llength $clocks] + $core_needed}] are needed"
  }
  lappend clocks {*}[lrepeat $left core_clk]
  return $clocks
}
