# Top clock tree

source flow/tarazed_eoc/settings.tcl
load_stage_corners 6_place

# Keep repairs off the port buffers and the north ports' nets
lassign [keep_port_buffers] kept kept_nets
puts "cts: $kept port buffers and $kept_nets nets in the port band kept from repair"

# Find the one fence that holds every load of an output, and the loads' middle
proc fence_of_loads {inst {pin X}} {
  set output [$inst findITerm $pin]
  set regions {}
  set xs {}
  set ys {}
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} {
      continue
    }
    set region [[$load getInst] getRegion]
    lappend regions [expr {$region eq "NULL" ? "" : $region}]
    set box [[$load getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] != 1 || [lindex $regions 0] eq ""} {
    return {}
  }
  return [list [lindex $regions 0] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Bring each clock gate into the fence of its registers
# Fences take registers and their logic, not the gates that clock them. The
# merge's gates stood at the memories' lower outer corners, near the clock
# pin. Their gated clocks climbed the memories' outer edges to the merge
# rows (10 of the 17 nets through the cell that overflowed at the high
# memory's upper corner), and an enable from the merge ran 1.3 mm to its gate
# and missed setup by 1.8 ns after the tree.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getRegion] ne "NULL" ||
      [$inst getPlacementStatus] in {FIRM LOCKED}} {
    continue
  }
  set found [fence_of_loads $inst GCLK]
  if {[llength $found] == 0} {
    continue
  }
  lassign $found region x y
  $region addInst $inst
  $inst setLocation $x $y
  incr gates_moved
}
puts "cts: $gates_moved clock gates moved into the fences of their registers"
detailed_placement

# Build the trees of core_clk and ts_clk
# The tree reaches the top's registers, the memories, the AXI clock gate and
# the four partitions' clock pins. Each partition's view gives the tree inside
# it as max_clock_tree_path, which the tree builder takes as that pin's
# insertion delay. The tree's wires keep the default rule: with double
# spacing on half its levels they overflowed the merge rows and the rows
# under the memories.
# The tree is built without buf_1. With it, one trunk buffer drove 124 fF,
# and a 27 ps change of the partition's insertion delay moved the tree's
# latest register from 3.8 to 5.2 ns, and the port registers' mean with it.
clock_tree_synthesis \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew \
  -apply_ndr none \
  -no_inverters \
  -buf_list $clock_buffers
report_cts

# Hang the frame path's clock gate on the clock port
# Behind it lie the memories, the FIFO's and the merge's own gates and their
# trees, 2.4 ns from the gate to a register. The tree builder hung it three
# buffers down, and the FIFO's and merge's registers came 0.8 to 2 ns after
# the band's mean, the frame outputs among them. The gate stands by the
# clock pin, so the port's net reaches it over 40 um.
set gate_clock [[$block findInst u_path_gate.u_cell] findITerm CLK]
$gate_clock disconnect
$gate_clock connect [[$block findBTerm core_clk] getNet]

# Bring the tree's buffers into the fences of their loads
# The tree builder sets its cells outside every fence, so the buffers under
# the FIFO's clock gates stood beside the memories and their clocks ran back
# under them, 130 of them through the rows' tracks. A buffer whose loads all
# lie in one fence moves to their middle and joins it, leaves first.
set moved 0
for {set pass 0} {$pass < 12} {incr pass} {
  set moved_now 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst getRegion] ne "NULL"} {
      continue
    }
    set found [fence_of_loads $inst]
    if {[llength $found] == 0} {
      continue
    }
    lassign $found region x y
    $region addInst $inst
    $inst setLocation $x $y
    incr moved_now
  }
  incr moved $moved_now
  if {$moved_now == 0} {
    break
  }
}
puts "cts: $moved clock buffers moved into the fences of their loads"
detailed_placement

# Time the ports from the tree's mean arrival
set clock_tree_built 1
read_constraints

# Read the partition's insertion delay from its slow view
# The clock tree arcs are tables by the slew at the pin; the entry for 0.1 ns
# is taken, midway between the early and the late arc.
proc partition_insertion {} {
  set file [open $::partition_views/eoc_partition_slow.lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> row]} {
      error "cts: no ${kind}_clock_tree_path in the partition's slow view"
    }
    lappend values [lindex [split $row ,] 3]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
  set text [sta::redirect_string_begin; report_arrival -scene slow -digits 6 $pin; sta::redirect_string_end]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [expr {($early + $late) / 2}]
}

# Delay each partition's clock pin to the top's registers
# The tree builder balanced the partitions' registers with the earliest of
# the top's, 0.3 to 0.4 ns before the mean arrival from which the port
# budgets count, so col_token missed hold at its port. Delay cells before the
# pin bring the partition's registers to that mean.
set insertion [partition_insertion]
set mean [mean_clock_arrival core_clk slow]
puts [format "cts: partition insertion delay %.3f ns, top registers' mean arrival %.3f ns" $insertion $mean]
foreach partition [get_cells u_part*] {
  set pin [get_pins [get_full_name $partition]/core_clk]
  for {set added 0} {$added < 8} {incr added} {
    set short [expr {$mean - [slow_arrival $pin] - $insertion}]
    if {$short < 0.1} {
      break
    }
    set cell [expr {$short > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
  }
  puts [format "cts: %s clock pin at %.3f ns after %d delay cells, its registers %.3f ns from the mean" \
    [get_full_name $partition] [slow_arrival $pin] $added [expr {[slow_arrival $pin] + $insertion - $mean}]]
}

# List the registers that a clock gate's branch reaches, by their timing names
proc branch_registers {gate} {
  set registers {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal]} {
        continue
      }
      if {[string match clkbuf* [$inst getName]]} {
        lappend front [[$inst findITerm X] getNet]
      } else {
        lappend registers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $registers
}

# Find the pin where a register's own branch of the tree starts
# That is the clock pin of the nearest clock gate above it if that gate
# clocks only the given registers, or else the register's own.
proc branch_pin {register registers} {
  set term [[[ord::get_db_block] findInst $register] findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      foreach sink [branch_registers $driver] {
        if {[lsearch -exact $registers $sink] < 0} {
          return "$register/CLK"
        }
      }
      return "[string map {\\ {}} [$driver getName]]/CLK"
    }
    if {![string match clkbuf* [$driver getName]]} {
      break
    }
    set term [$driver findITerm A]
  }
  return "$register/CLK"
}

# Delay the frame port registers' branches to the mean arrival
# The port budgets count from the top registers' mean arrival. The frame
# path's gate hangs on the clock port, so the registers behind the FIFO's
# output gates came 1.0 to 1.2 ns before the mean, over the 0.5 ns that
# sign-off allows registers on port paths. Delay cells before each of their
# gates bring the middle of each branch within 0.15 ns of the mean.
set registers {}
foreach cell [concat [get_fanin -to [get_ports {frame_data[*] frame_valid}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports frame_ready] -endpoints_only -only_cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
    lappend registers [get_full_name $cell]
  }
}
set port_registers {}
foreach register $registers {
  dict lappend port_registers [branch_pin $register $registers] $register/CLK
}
set delayed 0
dict for {branch pins} $port_registers {
  for {set added 0} {$added < 10} {incr added} {
    set arrivals [lmap pin $pins {slow_arrival [get_pins $pin]}]
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    set short [expr {$mean - $middle}]
    if {$short < 0.15} {
      break
    }
    set cell [expr {$short > 0.8 ? "sg13g2_dlygate4sd3_1" : ($short > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $branch] -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
    incr delayed
  }
}
set offsets [lmap pin [concat {*}[dict values $port_registers]] {expr {[slow_arrival [get_pins $pin]] - $mean}}]
puts [format "cts: %d frame port registers on %d branches, %d delay cells, %.3f to %.3f ns from the mean" \
  [llength $offsets] [dict size $port_registers] $delayed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Bring each spare flop's clock to the registers that its group serves
# The tree builder took the spare flops as sinks of their unit's gate like
# any other, but left those of rx3 0.12 ns after and those of the registers
# 0.05 ns before the 5th to 95th percentile of the registers that they serve,
# give or take the 50 ps that `make check-skew` allows. A spare flop outside
# the range itself at the slow corner, the margin not counted, moves to the
# nearest net of its unit's tree, behind the unit's gate alone, within 200
# um and driving fewer than 8 pins, that brings it inside the range itself;
# the margin is left to routing, which
# took rx3's spare flops 0.29 ns later on a leaf 550 um away. The registers'
# spare flops find none, since their registers sit behind further gates;
# they get delay cells as the frame port registers do. A late spare flop
# that no net brings in takes the latest early net within reach and delay
# cells: rx1's, 0.09 ns late on its leaf, found only leaves 0.12 ns early
# and more, or later still. A net that gives the spare flop's clock pin more
# slew than sign-off's 0.15 ns, on this stage's estimate at the slow corner,
# is passed over: rx2's, moved to a net of the tree's upper levels 198 um
# away, read 0.46 ns here and 0.216 ns at sign-off's typical corner. Within
# the margin but outside the range, fifo0's second spare flop was left at
# 1.596 ns for registers up to 1.546 ns, and routing took it to 1.722 ns
# against the 1.692 ns that the check allows.
proc clock_arrival {pin} {
  set text [sta::redirect_string_begin; report_arrival -scene slow -digits 6 $pin; sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
set spare_margin 0.05
set spare_slew_limit 0.15
set spare_reach [ord::microns_to_dbu 200]
set spares_moved 0
foreach {group patterns count gate_name} $spare_groups {
  set gate [$block findInst $gate_name]
  set tree_nets {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    lappend tree_nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && ([string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]) &&
          [$inst findITerm X] ne "NULL"} {
        lappend front [[$inst findITerm X] getNet]
      }
    }
  }
  set served {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name] || [$inst findITerm CLK] eq "NULL" || ![[$inst getMaster] isSequential] ||
        [string match *lgcp* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set arrival [clock_arrival [get_pins $name/CLK]]
        lappend served $arrival
        break
      }
    }
  }
  set served [lsort -real $served]
  set total [llength $served]
  set low [lindex $served [expr {int(0.05 * ($total - 1))}]]
  set high [lindex $served [expr {int(ceil(0.95 * ($total - 1)))}]]
  foreach spare [$block getInsts] {
    set spare_name [$spare getName]
    if {![regexp "^spare_${group}\[0-9\]*_sdfrbpq_" $spare_name]} continue
    set arrival [clock_arrival [get_pins $spare_name/CLK]]
    if {$arrival >= $low && $arrival <= $high} continue
    set spare_box [$spare getBBox]
    set candidates {}
    foreach net $tree_nets {
      if {[llength [$net getITerms]] > 8} continue
      set box [[net_driver $net] getBBox]
      set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
      if {$distance <= $spare_reach} {
        lappend candidates [list $distance $net]
      }
    }
    set clock_term [$spare findITerm CLK]
    set start_net [$clock_term getNet]
    set moved ""
    set early_net ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance net
      $clock_term disconnect
      $clock_term connect $net
      estimate_parasitics -placement
      set now [clock_arrival [get_pins $spare_name/CLK]]
      if {[get_property [get_pins $spare_name/CLK] slew_max] > $spare_slew_limit} {
        $clock_term disconnect
        $clock_term connect $start_net
        continue
      }
      if {$now >= $low && $now <= $high} {
        set moved $net
        break
      }
      if {$now < $low && ($early_net eq "" || $now > $early_arrival)} {
        set early_net $net
        set early_arrival $now
      }
      $clock_term disconnect
      $clock_term connect $start_net
    }
    if {$moved ne ""} {
      puts [format "cts: %s moved from %.3f ns to %s, %.0f um away (%.3f ns), its registers %.3f to %.3f ns" $spare_name \
        $arrival [$moved getName] [ord::dbu_to_microns $distance] $now $low $high]
      incr spares_moved
      continue
    }

    # Delay an early spare flop that no net brings in
    # A late one first moves to the latest net within reach that is early.
    if {$arrival > $high && $early_net ne ""} {
      $clock_term disconnect
      $clock_term connect $early_net
      puts [format "cts: %s moved from %.3f ns to %s (%.3f ns) to be delayed" $spare_name $arrival \
        [$early_net getName] $early_arrival]
      set arrival $early_arrival
    }
    estimate_parasitics -placement
    set now $arrival
    for {set added 0} {$added < 4 && $now < $low} {incr added} {
      set cell [expr {$low - $now > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $spare_name/CLK] -buffer_name clock_delay -net_name clock_delay
      estimate_parasitics -placement
      set now [clock_arrival [get_pins $spare_name/CLK]]
    }
    if {$now < $low - $spare_margin || $now > $high + $spare_margin} {
      error "cts: no net of $gate_name's tree or delay brings $spare_name within [format %.3f $low] to [format %.3f $high] ns"
    }
    puts [format "cts: %s delayed from %.3f to %.3f ns by %d cells, its registers %.3f to %.3f ns" $spare_name \
      $arrival $now $added $low $high]
    incr spares_moved
  }
}
puts "cts: $spares_moved spare flops moved or delayed to the registers that they serve"
report_clock_skew -setup
report_clock_skew -hold

# Legalize the tree's buffers
detailed_placement
read_constraints

# Repair setup
repair_timing -setup
report_worst_slack -max
report_tns

# Repair hold with the scan enable free, so that shift paths are padded too
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
unset_sram_hold_margin
set_case_analysis 0 $scan_enable

# Buffer the clock pins of registers that the repairs drew off their leaves
# Setup repair moved registers up to 1.5 mm from their leaf buffers after
# the tree, and a buf_2 leaf then drove u_rx0.count[2] at 0.50 ns of slew
# against the 0.15 ns that sign-off allows. Buffering every long clock wire
# put 181 buffers into the trunk and 3 ns of skew, so only the far pins of
# the leaves get a buffer beside them.
set far_pins 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match clkbuf* [$inst getName]] || $output eq "NULL"} {
    continue
  }
  set driver_box [$inst getBBox]
  foreach load [[$output getNet] getITerms] {
    set sink [$load getInst]
    if {$load eq $output || [[$load getMTerm] getName] ne "CLK" || [[$sink getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set box [$sink getBBox]
    set distance [ord::dbu_to_microns [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]]
    if {$distance > 300} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [string map {\\ {}} [$sink getName]]/CLK] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name clock_far -net_name clock_far
      incr far_pins
    }
  }
}
puts "cts: $far_pins register clock pins over 300 um from their leaf buffers"

# Legalize
detailed_placement
check_placement

source_hook cts

# Report timing and area
read_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

# Report hold at the column ports, whose buffers repair leaves alone
report_checks -path_delay min -from [get_ports {col_data[*] col_valid[*]}] -group_path_count 3 -format end
report_checks -path_delay min -to [get_ports {col_token[*] ts_drop[*]}] -group_path_count 3 -format end

save_stage 7_cts
