# First placement and scan chains

source flow/tarazed_eoc/settings.tcl
load_stage 4_pdn

# Spread the cells once, for the chains' order
global_placement -density $placement_density

set block [ord::get_db_block]
set flops [scan_flops_by_clock]
set ports [top_scan_ports]
set chain_clocks [scan_chain_clocks $flops [llength $ports]]

proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Find the memories' span
set memory_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend memory_west [$box xMin]
    lappend memory_east [$box xMax]
    set memory_bottom [$box yMin]
  }
}
set memory_west [tcl::mathfunc::min {*}$memory_west]
set memory_east [tcl::mathfunc::max {*}$memory_east]

# Order flops in columns 20 um wide, up one column and down the next
# Over the memories' span the rows under and over them are two lanes, east
# along the lower and back west along the upper, then on east of the
# memories. A column across the memories would cross them twice, and only
# TopMetal1 passes over them, at one track in 7 um.
proc snake {names} {
  set keyed {}
  foreach name $names {
    lassign [location $name] x y
    set column [expr {$x / 20000}]
    if {$x >= $::memory_east} {
      set lane 3
    } elseif {$x <= $::memory_west} {
      set lane 0
    } elseif {$y < $::memory_bottom} {
      set lane 1
    } else {
      set lane 2
      set column [expr {-$column}]
    }
    lappend keyed [list $lane $column [expr {$column % 2 ? -$y : $y}] $name]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

# Cut each clock's flops, sorted west to east, into chains of equal length
# A clock's chains go to its ports in the order of the pins, west to east.
set chains {}
foreach clock {ts_clk axi_clk core_clk} {
  set clock_ports {}
  foreach port $ports chain_clock $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend clock_ports [list [[[$block findBTerm $port] getBBox] xCenter] $port]
    }
  }
  set clock_ports [lmap item [lsort -integer -index 0 $clock_ports] {lindex $item 1}]
  set west_to_east [snake [dict get $flops $clock]]
  set count [llength $clock_ports]
  set total [llength $west_to_east]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$total * $chain / $count}]
    set last [expr {$total * ($chain + 1) / $count - 1}]
    lappend chains [list [lindex $clock_ports $chain] $clock [lrange $west_to_east $first $last]]
  }
}

# Flops that must not end a chain
# A synchronizer's first stage would fail the crossing check. A flop of the
# frame path sits behind a gate that hangs on the clock port: chain 7 once
# ended on u_frame_fifo.level[3], clocked 1.69 ns before the mean of the
# shift mode's port registers, over the 1.5 ns that sign-off allows. The
# top's own flops, path_open and frame_taken, gather the units' flags from
# across the die and hang alone on branches of the ungated tree: chain 7
# later ended on path_open, which setup repair moved 740 um east of its
# leaf after the tree, and its far-pin buffer clocked it 1.53 ns after that
# mean.
proc bad_end {name} {
  expr {[string match *stage1* $name] || [regexp {^u_(frame_fifo|merge|packer)\.} $name] ||
    ![string match *.* $name]}
}

# Stitch the chains and list them
set listing [open $pnr_dir/scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tflop"
foreach chain $chains {
  lassign $chain scan_in clock members
  set scan_out [string map {scan_in scan_out} $scan_in]
  set port_x [[[$block findBTerm $scan_in] getBBox] xCenter]

  # Start at the end nearer the port
  if {abs([lindex [location [lindex $members end]] 0] - $port_x) < abs([lindex [location [lindex $members 0]] 0] - $port_x)} {
    set members [lreverse $members]
  }

  # Never end on a synchronizer's first stage, a frame path flop or a top flop
  if {[bad_end [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![bad_end [lindex $members $index]]} {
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
