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
# The AXI4-Lite pins sit under partition 0's east half, so that the registers
# and counters behind them leave the space beside the memories to the receive
# FIFOs; next to the memories, they had pushed the western FIFOs 600 um out.
set axi_pins_x 1300.0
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

# Scan
set scan_chain_limit 500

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
