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
# across those cells from west to east, and the clock gate whose net clocks
# the group's flops. The list of spares goes to the given file.
proc insert_spares {groups list_file} {
  set out [open $list_file w]
  puts $out "# Spare cells of [[ord::get_db_block] getName], written by flow/common/spares.tcl"
  puts $out "group\tinstance\tmaster\tx_um\ty_um\tfence\tclock"
  set total 0
  set area 0.0
  foreach {name patterns count gate} $groups {
    set served [spare_query $patterns]
    if {[llength $served] < $count} {
      error "spares: $name finds [llength $served] cells for $count groups"
    }
    set clock_net [spare_clock_net $gate]
    set bands [spare_bands $served $count]
    for {set band 0} {$band < $count} {incr band} {
      set group [expr {$count > 1 ? "$name$band" : $name}]
      lassign [spare_anchor [lindex $bands $band]] x y region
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
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $fence [llength [lindex $bands $band]] [$clock_net getName]]
    }
  }
  close $out
  global_connect
  puts [format "spares: %d cells in %.1f um2, listed in %s" $total $area $list_file]
}
