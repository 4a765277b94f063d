# First placement and scan chains

source flow/tarazed_eoc/settings.tcl
load_stage 4_pdn

# Spread the cells once, for the chains' order
global_placement -density 0.6

set block [ord::get_db_block]
set chain_limit 500

# Sort the flops by clock
# axi_clk is core_clk through u_axi_gate, so its flops are taken out of
# core_clk's set before the chains are cut.
proc flops_of {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] ne "NULL"
        && [string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}
set flops(ts_clk) [flops_of ts_clk]
set flops(axi_clk) [flops_of axi_clk]
set flops(core_clk) {}
foreach name [flops_of core_clk] {
  if {$name ni $flops(axi_clk) && $name ni $flops(ts_clk)} {
    lappend flops(core_clk) $name
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
foreach clock {core_clk axi_clk ts_clk} {
  puts "scan: [llength $flops($clock)] flops on $clock"
}
set sorted [expr {[llength $flops(core_clk)] + [llength $flops(axi_clk)] + [llength $flops(ts_clk)]}]
if {$sorted != $scan_flops} {
  error "scan: $sorted of $scan_flops scan flops have one clock"
}

# Find the top's own scan ports
# They are the scan inputs that reach no partition, and the outputs of the
# same bits.
set ports {}
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} {
    continue
  }
  set to_partition 0
  foreach iterm [[$term getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "eoc_partition"} {
      set to_partition 1
    }
  }
  if {!$to_partition} {
    set box [$term getBBox]
    lappend ports [list [$box xCenter] [$term getName] [string map {scan_in scan_out} [$term getName]]]
  }
}
set ports [lsort -integer -index 0 $ports]

# Share the chains out
# Each clock gets as few chains as hold it, and core_clk takes all that are left.
set chain_count(ts_clk) [expr {([llength $flops(ts_clk)] + $chain_limit - 1) / $chain_limit}]
set chain_count(axi_clk) [expr {([llength $flops(axi_clk)] + $chain_limit - 1) / $chain_limit}]
set chain_count(core_clk) [expr {[llength $ports] - $chain_count(ts_clk) - $chain_count(axi_clk)}]
set needed [expr {([llength $flops(core_clk)] + $chain_limit - 1) / $chain_limit}]
puts "scan: [llength $ports] chains on the top's ports; core_clk needs $needed of the $chain_count(core_clk) left"
if {$chain_count(core_clk) < $needed} {
  error "scan: [llength $ports] chains of $chain_limit flops cannot hold the top's flops; widen scan_in and scan_out"
}

proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Order flops in columns 20 um wide, up one column and down the next
proc snake {names} {
  set keyed {}
  foreach name $names {
    lassign [location $name] x y
    set column [expr {$x / 20000}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Cut each clock's flops, sorted west to east, into chains of equal length
set chains {}
foreach clock {core_clk axi_clk ts_clk} {
  set west_to_east [snake $flops($clock)]
  set count $chain_count($clock)
  set total [llength $west_to_east]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$total * $chain / $count}]
    set last [expr {$total * ($chain + 1) / $count - 1}]
    set members [lrange $west_to_east $first $last]
    set sum 0
    foreach name $members {
      incr sum [lindex [location $name] 0]
    }
    lappend chains [list [expr {$sum / [llength $members]}] $clock $members]
  }
}

# Give the chains to the ports west to east
set chains [lsort -integer -index 0 $chains]
set listing [open $pnr_dir/scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tflop"
foreach chain $chains port $ports {
  lassign $chain centre clock members
  lassign $port port_x scan_in scan_out

  # Start at the end nearer the port
  if {abs([lindex [location [lindex $members end]] 0] - $port_x) < abs([lindex [location [lindex $members 0]] 0] - $port_x)} {
    set members [lreverse $members]
  }

  # Never end on a synchronizer's first stage, which would fail the crossing check
  if {[string match *stage1* [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *stage1* [lindex $members $index]]} {
        break
      }
    }
    set moved [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $moved]]
  }

  # Stitch from scan_in through each flop to scan_out
  set previous [[$block findBTerm $scan_in] getNet]
  set position 0
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $listing "$scan_in\t$clock\t$position\t$name"
    incr position
  }
  set out_term [$block findBTerm $scan_out]
  set tie_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: $scan_in to $scan_out, [llength $members] flops on $clock, ending at [lindex $members end]"
}
close $listing

save_stage 5_scan_chains
