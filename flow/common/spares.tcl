# Spare cell groups

# Cells of one group
# Every input is tied low through the group's own tie cells, at most
# spare_tie_fanout pins a tie, so that no net breaks Liberty's fanout limit.
set spare_cells {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_buf_2 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8

# Name a spare after its group and its cell without the library prefix and drive
proc spare_kind {master_name} {
  regsub {_[0-9]+$} [string map {sg13g2_ ""} $master_name] "" kind
  return $kind
}

proc spare_plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Find the placed standard cells that match any of the patterns
proc spare_query {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set name [spare_plain_name $inst]
    if {[string match spare_* $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Split cells west to east into bands of equal count
proc spare_bands {insts count} {
  set keyed [lsort -integer -index 0 [lmap inst $insts {list [lindex [spare_center $inst] 0] $inst}]]
  set bands {}
  set total [llength $keyed]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$total * $band / $count}]
    set last [expr {$total * ($band + 1) / $count - 1}]
    lappend bands [lmap item [lrange $keyed $first $last] {lindex $item 1}]
  }
  return $bands
}

# Find where a group goes: the fence that holds most of its cells, and the
# median of the cells in that fence
proc spare_anchor {insts} {
  set by_region {}
  foreach inst $insts {
    set region [$inst getRegion]
    dict lappend by_region [expr {$region eq "NULL" ? "" : $region}] $inst
  }
  set region ""
  set most -1
  dict for {candidate members} $by_region {
    if {[llength $members] > $most} {
      set most [llength $members]
      set region $candidate
    }
  }
  set members [dict get $by_region $region]
  set x [spare_median [lmap inst $members {lindex [spare_center $inst] 0}]]
  set y [spare_median [lmap inst $members {lindex [spare_center $inst] 1}]]
  list $x $y $region
}

# Put a new cell on the row nearest a point, for the legalizer to finish
proc spare_put {inst x y} {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no row under ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set column [expr {min(max($x - [$box xMin], 0), [$box xMax] - [$box xMin] - $width) / $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Find the net that a clock gate drives
proc spare_clock_net {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    error "spares: no clock gate $gate"
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "spares: clock gate $gate drives no net"
  }
  return $net
}

# Add the spare clock gate of a unit's clock gate
# The spare flops of the groups that a unit's gate clocks sit behind a gate
# of their own, which stays shut: its test enable is tied low, and its
# enable comes from a flop held in reset, whose data is tied low too. The
# tree reaches the spare flops balanced, and their clock pins and the branch
# to them stay still until a change opens the gate. A tie on the enable
# itself would stop the clock for the timer too, and leave the spare flops
# unclocked. The gate and its flop hang on the unit's gated clock at the
# median of their groups' places: beside the merge's gate, between the
# frame FIFO's memories, the legalizer had moved the gate 700 um away, and
# its spare flops came 0.4 ns after their unit's latest register. Their tie
# keeps dont_touch; the gate and the flop do not, as the tree builder takes
# both as sinks.
set spare_gate_cell sg13g2_slgcp_1
set spare_enable_cell sg13g2_dfrbpq_1
proc spare_clock_gate {index gate clock_net x y region} {
  set block [ord::get_db_block]
  set spare_gate [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_gate_cell] clock_spare_gate_$index]
  set enable [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_enable_cell] clock_spare_enable_$index]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie_cell] clock_spare_tie_$index]
  if {$spare_gate eq "NULL" || $enable eq "NULL" || $tie eq "NULL"} {
    error "spares: cannot create the spare clock gate of $gate"
  }
  set tie_net [odb::dbNet_create $block clock_spare_tie_${index}_net]
  [$tie findITerm $::spare_tie_pin] connect $tie_net
  foreach term [list [$spare_gate findITerm SCE] [$enable findITerm D] [$enable findITerm RESET_B]] {
    $term connect $tie_net
  }
  set enable_net [odb::dbNet_create $block clock_spare_enable_${index}_net]
  [$enable findITerm Q] connect $enable_net
  [$spare_gate findITerm GATE] connect $enable_net
  [$spare_gate findITerm CLK] connect $clock_net
  [$enable findITerm CLK] connect $clock_net
  set spare_clock [odb::dbNet_create $block clock_spare_gate_${index}_clk]
  $spare_clock setSigType CLOCK
  [$spare_gate findITerm GCLK] connect $spare_clock
  $tie_net setDoNotTouch 1
  foreach inst [list $spare_gate $enable $tie] {
    spare_put $inst $x $y
    if {$region ne ""} {
      $region addInst $inst
    }
  }
  $tie setDoNotTouch 1
  return $spare_clock
}

# Add one group of spares at a point, in a fence or none
# Flops go on the given clock net and stay free of dont_touch, which the
# tree builder refuses on a sink. Every other spare and every tie gets
# dont_touch, so that repair neither sizes nor removes them.
proc spare_group {group x y region clock_net} {
  set block [ord::get_db_block]
  set created {}
  set tied {}
  foreach {master_name count} $::spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_[spare_kind $master_name]_$index
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "spares: cannot create $name"
      }
      lappend created $inst
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $term connect $clock_net
        } else {
          lappend tied $term
        }
      }
    }
  }

  # Tie the inputs in runs of at most spare_tie_fanout pins
  set tie_master [[ord::get_db] findMaster $::spare_tie_cell]
  set ties 0
  for {set first 0} {$first < [llength $tied]} {incr first $::spare_tie_fanout} {
    set name spare_${group}_[spare_kind $::spare_tie_cell]_$ties
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $::spare_tie_pin] connect $net
    foreach term [lrange $tied $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $term connect $net
    }
    $net setDoNotTouch 1
    lappend created $tie
    incr ties
  }

  # Place the group and keep it from repair
  foreach inst $created {
    spare_put $inst $x $y
    if {$region ne ""} {
      $region addInst $inst
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return $created
}

# Add every group of a level after its last global placement
# Each entry names a group, the cells that it serves, the number of groups
# across those cells from west to east, and the unit's clock gate behind
# whose spare clock gate the group's flops sit. The list of spares goes to
# the given file.
proc insert_spares {groups list_file} {
  set out [open $list_file w]
  puts $out "# Spare cells of [[ord::get_db_block] getName], written by flow/common/spares.tcl"
  puts $out "group\tinstance\tmaster\tx_um\ty_um\tfence\tclock"
  set total 0
  set area 0.0
  # Find every group's place first, then each unit gate's spare clock gate
  set places {}
  set anchors {}
  foreach {name patterns count gate} $groups {
    set served [spare_query $patterns]
    if {[llength $served] < $count} {
      error "spares: $name finds [llength $served] cells for $count groups"
    }
    set bands [spare_bands $served $count]
    for {set band 0} {$band < $count} {incr band} {
      set group [expr {$count > 1 ? "$name$band" : $name}]
      set anchor [spare_anchor [lindex $bands $band]]
      dict set places $group [list {*}$anchor [llength [lindex $bands $band]] $gate]
      dict lappend anchors $gate $anchor
    }
  }
  set spare_gates {}
  if {!$::spare_clock_gates} {
    set anchors {}
  }
  dict for {gate points} $anchors {
    set x [spare_median [lmap point $points {lindex $point 0}]]
    set y [spare_median [lmap point $points {lindex $point 1}]]
    set regions [lsort -unique [lmap point $points {lindex $point 2}]]
    set region [expr {[llength $regions] == 1 ? [lindex $regions 0] : ""}]
    dict set spare_gates $gate [spare_clock_gate [dict size $spare_gates] $gate [spare_clock_net $gate] $x $y $region]
    puts [format "spares: spare clock gate of %s at (%.1f, %.1f) um" $gate [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # Add the groups
  dict for {group place} $places {
    lassign $place x y region served gate
    set clock_net [expr {$::spare_clock_gates ? [dict get $spare_gates $gate] : [spare_clock_net $gate]}]
    set fence [expr {$region eq "" ? "-" : [$region getName]}]
    foreach inst [spare_group $group $x $y $region $clock_net] {
      set master [$inst getMaster]
      puts $out [join [list $group [$inst getName] [$master getName] \
        [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] $fence \
        [expr {[$master isSequential] ? [$clock_net getName] : "-"}]] \t]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr total
    }
    puts [format "spares: %s at (%.1f, %.1f) um, fence %s, %d cells served, flops on %s" $group \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $fence $served [$clock_net getName]]
  }
  close $out
  global_connect
  puts [format "spares: %d cells in %.1f um2, listed in %s" $total $area $list_file]
  if {$::spare_clock_gates} {
    puts "spares: [dict size $spare_gates] spare clock gates held shut, behind [join [dict keys $spare_gates] {, }]"
  } else {
    puts "spares: flops on their unit gates' clocks"
  }
}
