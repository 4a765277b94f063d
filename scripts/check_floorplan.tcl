# Partition floorplan and scan check

source flow/eoc_partition/settings.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$pnr_dir/5_place.def"}]
set break_mode [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]

# Targets of the specification
set utilization_target 52.0
set utilization_margin 2.0
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chain_count 10
set chain_limit 500
set column_count 16

set failures 0
proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

read_kit_lefs
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "check: $def_file"

set banks [instances_of $sram_master]

# Spoil a copy of the layout on request, to show that the checks catch it
switch -- $break_mode {
  "" {}
  macro {
    [lindex $banks 0] setPlacementStatus PLACED
    [lindex $banks 0] setOrient R0
    puts "check: first bank turned to R0 on purpose"
  }
  pin {
    set pin [lindex [[$block findBTerm "col_data\[40\]"] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set shift [ord::microns_to_dbu 300]
    set moved [list [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin {*}$moved
    puts "check: col_data\[40\] moved 300 um east on purpose"
  }
  default {
    error "check: unknown mode $break_mode (macro or pin)"
  }
}

# Find the die and the core, which holds the rows and the banks
set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set core_box {}
foreach row [$block getRows] {
  lappend core_box [$row getBBox]
}
foreach bank $banks {
  lappend core_box [$bank getBBox]
}
set core_left [tcl::mathfunc::min {*}[lmap box $core_box {um [$box xMin]}]]
set core_bottom [tcl::mathfunc::min {*}[lmap box $core_box {um [$box yMin]}]]
set core_right [tcl::mathfunc::max {*}[lmap box $core_box {um [$box xMax]}]]
set core_top [tcl::mathfunc::max {*}[lmap box $core_box {um [$box yMax]}]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Check the flow's settings against the targets
report settings [expr {$target_utilization * 100 == $utilization_target && $scan_chains == $chain_count && $scan_chain_limit <= $chain_limit}] \
  "utilization [expr {$target_utilization * 100}]%, $scan_chains chains of at most $scan_chain_limit flops"

# Check utilization: cells and banks over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
report utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  [format "%.1f%% (%.0f of %.0f um2), target %.1f +- %.1f" $utilization $cell_area $core_area $utilization_target $utilization_margin]

# Check the banks: two of them, MX, on the south edge of the core, with the gap between them
set placed_right {}
report "bank count" [expr {[llength $banks] == 2}] "[llength $banks] of $sram_master"
foreach bank $banks {
  set box [$bank getBBox]
  set name [$bank getName]
  report "bank $name orientation" [expr {[$bank getOrient] eq "MX"}] "[$bank getOrient], MX faces the pins north"
  report "bank $name edge" [expr {abs([um [$box yMin]] - $core_bottom) < 0.01}] \
    "bottom at [um [$box yMin]] um, core bottom at $core_bottom um"
  lappend placed_right [list [um [$box xMin]] [um [$box xMax]]]
}
set placed_right [lsort -real -index 0 $placed_right]
set gap_left [lindex $placed_right 0 1]
set gap_right [lindex $placed_right end 0]
report "south gap" [expr {$gap_right - $gap_left >= 150}] [format "%.1f um between the banks, at %.1f to %.1f um" [expr {$gap_right - $gap_left}] $gap_left $gap_right]

# Check the keep-outs: halo recorded, and no row or cell inside it
foreach bank $banks {
  set name [$bank getName]
  set halo [$bank getHalo]
  set recorded [expr {$halo ne "NULL" && [um [$halo xMin]] >= $macro_halo && [um [$halo xMax]] >= $macro_halo && [um [$halo yMax]] >= $macro_halo}]
  set box [$bank getBBox]
  set keep_left [expr {[um [$box xMin]] - $macro_halo}]
  set keep_right [expr {[um [$box xMax]] + $macro_halo}]
  set keep_bottom [expr {[um [$box yMin]] - $macro_halo}]
  set keep_top [expr {[um [$box yMax]] + $macro_halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $bank || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $keep_left + 0.001 && [um [$cell xMin]] < $keep_right - 0.001 &&
        [um [$cell yMax]] > $keep_bottom + 0.001 && [um [$cell yMin]] < $keep_top - 0.001} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[um [$cell xMax]] > $keep_left + 0.001 && [um [$cell xMin]] < $keep_right - 0.001 &&
        [um [$cell yMax]] > $keep_bottom + 0.001 && [um [$cell yMin]] < $keep_top - 0.001} {
      incr intruders
    }
  }
  report "bank $name keep-out" [expr {$recorded && $intruders == 0}] "halo of $macro_halo um recorded: [expr {$recorded ? "yes" : "no"}], rows or cells inside: $intruders"
}

# Check pin sides and the column order of the north pins
proc pin_box {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  if {$pin eq ""} {
    return {}
  }
  set box [lindex [$pin getBoxes] 0]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]
}

set north {}
set misplaced {}
for {set column 0} {$column < $column_count} {incr column} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "col_data\[[expr {32 * $column + $bit}]\]"
  }
  lappend names "col_valid\[$column\]" "col_token\[$column\]"
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend names "ts_drop\[[expr {14 * $column + $bit}]\]"
  }
  set slice_left [expr {max($die_left, $column_pitch * $column + $column_offset)}]
  set slice_right [expr {min($die_right, $column_pitch * ($column + 1) + $column_offset)}]
  set previous -1e9
  foreach name $names {
    lappend north $name
    set box [pin_box $name]
    if {$box eq ""} {
      lappend misplaced "$name unplaced"
      continue
    }
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    if {abs($y2 - $die_top) > 0.01} {
      lappend misplaced "$name off the north edge"
    } elseif {$x < $slice_left || $x >= $slice_right} {
      lappend misplaced [format "%s at x = %.2f, outside column %d (%.0f to %.0f um)" $name $x $column $slice_left $slice_right]
    } elseif {$x <= $previous} {
      lappend misplaced [format "%s at x = %.2f, out of order" $name $x]
    }
    set previous $x
  }
}
report "north pins" [expr {[llength $misplaced] == 0}] \
  "[llength $north] pins, in column order within their 100 um columns[expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 4] {; }]" : ""}]"

set south 0
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] ne "SIGNAL" || $name in $north} continue
  incr south
  set box [pin_box $name]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  if {abs($y1 - $die_bottom) > 0.01 || $x < $gap_left || $x > $gap_right} {
    lappend misplaced [format "%s at (%.2f, %.2f)" $name $x $y1]
  }
}
report "south pins" [expr {[llength $misplaced] == 0}] \
  "$south pins on the south edge between the banks[expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 4] {; }]" : ""}]"

# Check layers: no signal layer above the limit, supply pins on TopMetal1
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set configured [lindex [split $signal_layers -] end]
report "signal layers setting" [expr {[[$tech findLayer $configured] getRoutingLevel] <= $top_level}] "$signal_layers, limit $top_signal_layer"
set high 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
report "signal layers" [expr {$high == 0}] "$high signal pins or nets above $top_signal_layer"
set supply_layers {}
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
report "supply pins" [expr {$supply_layers eq $supply_pin_layer}] "VDD and VSS pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}]"

# Follow a net through buffers to the ports and input pins that it feeds
proc loads_through_buffers {net} {
  set ports {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach term [$net getBTerms] {
      lappend ports [$term getName]
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend loads $term
      }
    }
  }
  list $ports $loads
}

# Follow a pin's net back through buffers and clock gates to its source
proc clock_source {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_buf_*} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match {sg13g2_*lgcp*} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return "[$driver getName] ($master)"
    }
  }
  return "unknown"
}

# Check the scan chains: count, length, one clock, and their ends
# Spare flops (spare_*) are left out by name. They are scan flops held in
# reset with every input tied, kept off the chains so that a metal change can
# take one without cutting a chain, and scan_en never reaches them.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  dict set scan_flops $inst 0
}
puts "check: $spare_flops spare flops left out of the scan checks"
set chains 0
set chained 0
set chain_faults {}
set clocks {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next {}
    set ports {}
    lassign [loads_through_buffers $net] ports loads
    foreach term $loads {
      if {[[$term getMTerm] getName] eq "SCD"} {
        lappend next [$term getInst]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
      lappend chain_faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set scan_flops $flop 1
    dict set clocks [clock_source [$flop findITerm CLK]] 1
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $next] > 1} {
    lappend chain_faults "chain $chain forks after $length flops"
  }
  if {"scan_out\[$chain\]" ni $ports} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > $chain_limit} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  if {$last ne "" && [string match *stage1* [string map {\\ ""} [$last getName]]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
  puts "check: chain $chain holds $length flops"
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
report "scan chains" [expr {$chains == $chain_count && $loose == 0 && [llength $chain_faults] == 0}] \
  "$chains chains of $chained flops, $loose scan flops outside them[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]"
report "scan clock" [expr {[dict size $clocks] == 1}] "chained flops clocked from [join [dict keys $clocks] {, }]"

# Check that scan_en reaches every scan flop
set enabled 0
foreach term [lindex [loads_through_buffers [[$block findBTerm scan_en] getNet]] 1] {
  if {[[$term getMTerm] getName] eq "SCE" && [dict exists $scan_flops [$term getInst]]} {
    incr enabled
  }
}
report "scan enable" [expr {$enabled == [dict size $scan_flops]}] "$enabled of [dict size $scan_flops] scan flops on scan_en"

if {$failures} {
  puts "check: failed $failures of the checks"
  exit 1
}
puts "check: all checks passed"
exit 0
