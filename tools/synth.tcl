# Synthesis of one level

set level [lindex $argv 0]
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/$level/synth"}]
set parameters [lrange $argv 2 end]
file mkdir $out
puts "synth: $level into $out"

# Pin four threads; the netlist is the same at any count
set_thread_count 4

# Read the slow corner, SRAM last
set stdcell_lib $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Bar the cells that the platform bars, but for the clock gate named below
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1}

# Keep registers by their RTL names, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL; the top takes the hardened partition as a black box
read_rtl -top $level -include rtl {*}[glob rtl/*.sv]
if {$level eq "tarazed_eoc"} {
  read_rtl -blackbox eoc_partition
}
foreach parameter $parameters {
  read_rtl -parameter $parameter
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Gate enabled registers with the kit's test-enable gate
# Each gate takes up to 8 registers of one enable, the Liberty's fanout
# limit; left to cost and drive, gates held 5.6 registers on average.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# Synthesize, keeping the stages that guide the equivalence check
synthesize -stages $out/hints
write_hints $out/hints

# Write the netlist
write_netlist $out/$level.v

# Tie the test enable of every clock gate to scan_mode, so that scan shift holds them open.
# Synthesis ties it low on the gates that it infers.
set netlist_file [open $out/$level.v]
set netlist [read $netlist_file]
close $netlist_file
set rewired [regsub -all {(sg13g2_slgcp_1 [^;]*\.SCE\()[^)]*(\))} $netlist {\1scan_mode\2} netlist]
set netlist_file [open $out/$level.v w]
puts -nonewline $netlist_file $netlist
close $netlist_file
puts "synth: $rewired clock gates take scan_mode as test enable"

# Write the register record and reports
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/violators.txt

# Count cells, flops by clock and gated flops
set cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true" *]
set ties [get_cells -filter "ref_name =~ sg13g2_tie*" *]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set counts [open $out/counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "buffers [llength $buffers]"
puts $counts "ties [llength $ties]"
puts $counts "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
puts $counts "clock_gates [llength $gates]"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set flops 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      if {![get_property $cell is_macro]} {
        incr flops
      }
    }
    puts $counts "flops [get_name $clock] $flops"
  }
}

# Count register bits behind the gates of the RTL and behind inferred gates
set bits 0
set gated 0
set inferred 0
set record [open $out/registers.tsv]
foreach line [split [read $record] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 1] ne "kept"} {
    continue
  }
  incr bits
  if {[regexp {behind the clock gate (\S+)} [lindex $fields 5] -> gate]} {
    incr gated
    if {[string match {clockgate$*} $gate]} {
      incr inferred
    }
  }
}
close $record
puts $counts "register_bits $bits"
puts $counts "gated_bits $gated"
puts $counts "inferred_gate_bits $inferred"
close $counts
puts "synth: [format %.3f [worst_slack -max]] ns worst setup slack, ideal clocks"
