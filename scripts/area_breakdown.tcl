# Partition area by unit and cell class

source flow/common/kit.tcl

proc fail {message} {
  puts "area: FAIL $message"
  exit 1
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc lookup {values keys default} {
  expr {[dict exists $values {*}$keys] ? [dict get $values {*}$keys] : $default}
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Check the inputs before reading anything
if {![info exists ::env(AREA_DEF)] || $::env(AREA_DEF) eq ""} {
  fail "AREA_DEF must name a placed DEF"
}
if {![info exists ::env(AREA_OUT)] || $::env(AREA_OUT) eq ""} {
  fail "AREA_OUT must name the output file"
}
set def_file $::env(AREA_DEF)
set out_file $::env(AREA_OUT)
if {![file readable $def_file]} {
  fail "no readable DEF at $def_file"
}

read_kit_lefs
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
set block [ord::get_db_block]
puts "area: read $def_file, [llength [$block getInsts]] instances"

# Name the units and classes in table order
set units {}
for {set column 0} {$column < 16} {incr column} {
  lappend units "g_eoc\[$column\]"
}
lappend units u_arbiter u_sorter partition ports banks shared other ties repair spares
array set unit_label {
  partition "partition logic"
  ports "port logic"
  banks "SRAM input logic"
  shared "shared logic"
  other "unattributed logic"
  ties "ties"
  repair "repair buffers"
  spares "spare groups"
}
set classes {scan plain gate logic synth repair tie spare}
array set class_label {
  scan "scan flops"
  plain "plain flops"
  gate "clock gates"
  logic "logic"
  synth "synth bufs"
  repair "repair bufs"
  tie "ties"
  spare "spares"
}

# Sort every cell into a class
# Tie cells are named after the cell that they hold in some layouts, so ties
# and buffers are told apart by their masters before any name is read. Spare
# groups, with their own ties and flops, are a class of their own by name.
set spares 0
set sram_area 0.0
set srams 0
set fill_cells 0
set cell_class {}
set cell_unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name $inst]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {$master_name ne $sram_master} {
      fail "unexpected macro $name ($master_name)"
    }
    set sram_area [expr {$sram_area + $area}]
    incr srams
    continue
  }
  if {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} {
    incr fill_cells
    continue
  }
  if {[string match spare_* $name]} {
    set class spare
    incr spares
  } elseif {[string match sg13g2_tie* $master_name]} {
    set class tie
  } elseif {[string match sg13g2_sdf* $master_name]} {
    set class scan
  } elseif {[string match sg13g2_df* $master_name] || [string match sg13g2_dl\[hl\]* $master_name]} {
    set class plain
  } elseif {[string match sg13g2_*lgcp* $master_name]} {
    set class gate
  } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
    set class [expr {[regexp {^_[0-9]+_$} $name] ? "synth" : "repair"}]
  } else {
    set class logic
  }
  dict set cell_class $inst $class
}
if {$srams == 0} {
  fail "$def_file holds no $sram_master"
}

# Give every register the unit of its name
proc register_unit {name} {
  if {[regexp {^(g_eoc\[[0-9]+\])\.u_eoc\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_arbiter|u_sorter)\.} $name -> unit]} {
    return $unit
  }
  return partition
}

set flops 0
dict for {inst class} $cell_class {
  switch -- $class {
    scan - plain {
      dict set cell_unit $inst [register_unit [plain_name $inst]]
      incr flops
    }
    tie {
      dict set cell_unit $inst ties
    }
    repair {
      dict set cell_unit $inst repair
    }
    spare {
      dict set cell_unit $inst spares
    }
  }
}
if {$flops == 0} {
  fail "$def_file holds no flop"
}
puts "area: $flops flops, $srams SRAM banks, $spares spare cells"

# Follow a gated clock through buffers to the registers it drives
proc clock_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# Give each clock gate the unit of its registers
# The root gate drives the whole gated tree and counts to the partition.
dict for {inst class} $cell_class {
  if {$class ne "gate"} continue
  if {[string match u_root_gate.* [plain_name $inst]]} {
    dict set cell_unit $inst partition
    continue
  }
  set owners {}
  foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $cell_unit $load]} {
      dict set owners [dict get $cell_unit $load] 1
    }
  }
  switch -- [dict size $owners] {
    0 { dict set cell_unit $inst other }
    1 { dict set cell_unit $inst [lindex [dict keys $owners] 0] }
    default { dict set cell_unit $inst shared }
  }
}

# Collect the combinational cells behind a set of nets
proc trace_back {start_pins} {
  trace_back_nets [lmap term $start_pins {$term getNet}]
}

proc trace_back_nets {start_nets} {
  global cell_class
  set seen {}
  set queue $start_nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {$net eq "NULL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[dict exists $seen $driver] || ![dict exists $cell_class $driver]} continue
      if {[dict get $cell_class $driver] ni {logic synth repair}} continue
      dict set seen $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  dict keys $seen
}

# Trace each unit's cone back from register data and gate enable pins
# Only combinational cells are crossed. Repair buffers are crossed too, so
# that logic behind them is found, but keep their own unit.
set sinks {}
dict for {inst class} $cell_class {
  if {$class ni {scan plain gate}} continue
  set term [$inst findITerm [expr {$class eq "gate" ? "GATE" : "D"}]]
  if {$term ne "NULL"} {
    dict lappend sinks [dict get $cell_unit $inst] $term
  }
}
set cones {}
foreach unit $units {
  if {![dict exists $sinks $unit]} continue
  foreach inst [trace_back [dict get $sinks $unit]] {
    dict lappend cones $inst $unit
  }
  puts "area: traced the cone of $unit"
}

# Trace the logic left over back from the output ports and the bank inputs
set port_nets {}
foreach term [$block getBTerms] {
  if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
    lappend port_nets [$term getNet]
  }
}
set bank_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend bank_nets [$term getNet]
    }
  }
}
set feeds {}
foreach inst [trace_back_nets $bank_nets] {
  dict set feeds $inst banks
}
foreach inst [trace_back_nets $port_nets] {
  dict set feeds $inst ports
}

# Give each cell the unit whose registers alone it feeds
# Logic that reaches no register, port or bank is kept apart rather than
# hidden in another unit.
set served {}
dict for {inst class} $cell_class {
  if {$class ni {logic synth repair}} continue
  if {[dict exists $cones $inst]} {
    set owners [lsort -unique [dict get $cones $inst]]
    set owner [expr {[llength $owners] == 1 ? [lindex $owners 0] : "shared"}]
  } elseif {[dict exists $feeds $inst]} {
    set owner [dict get $feeds $inst]
  } else {
    set owner other
  }
  if {$class eq "repair"} {
    dict set served $inst $owner
  } else {
    dict set cell_unit $inst $owner
  }
}

# Add up area and count by unit and class
set area_of {}
set count_of {}
set cell_area 0.0
dict for {inst class} $cell_class {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set unit [dict get $cell_unit $inst]
  dict set area_of $unit $class [expr {[lookup $area_of [list $unit $class] 0.0] + $area}]
  dict set count_of $unit $class [expr {[lookup $count_of [list $unit $class] 0] + 1}]
  set cell_area [expr {$cell_area + $area}]
}
puts [format "area: %.0f um2 of standard cells in %d cells, %.0f um2 of SRAM" $cell_area [dict size $cell_class] $sram_area]

# Measure the core as the floorplan check does, from the rows and the banks
if {![llength [$block getRows]]} {
  fail "$def_file holds no rows"
}
set core_boxes {}
foreach row [$block getRows] {
  lappend core_boxes [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend core_boxes [$inst getBBox]
  }
}
set core_left [tcl::mathfunc::min {*}[lmap box $core_boxes {um [$box xMin]}]]
set core_bottom [tcl::mathfunc::min {*}[lmap box $core_boxes {um [$box yMin]}]]
set core_right [tcl::mathfunc::max {*}[lmap box $core_boxes {um [$box xMax]}]]
set core_top [tcl::mathfunc::max {*}[lmap box $core_boxes {um [$box yMax]}]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set total_area [expr {$cell_area + $sram_area}]
set utilization [expr {100.0 * $total_area / $core_area}]
puts [format "area: %.0f um2 of cells and SRAM in a core of %.0f um2, utilization %.1f%%" $total_area $core_area $utilization]

# Count flops by register, with bit indices and the synthesis suffix removed
set register_flops {}
dict for {inst class} $cell_class {
  if {$class ni {scan plain}} continue
  set name [plain_name $inst]
  set unit [dict get $cell_unit $inst]
  regsub {\$.*$} $name "" name
  regsub {^(g_eoc\[[0-9]+\]\.u_eoc|u_arbiter|u_sorter)\.} $name "" name
  regsub {(\[[0-9]+\])+$} $name "" name
  dict set register_flops $unit $name [expr {[lookup $register_flops [list $unit $name] 0] + 1}]
}

# Write the tables
set out [open $out_file w]
puts $out "Area of [$block getName] by unit and cell class"
puts $out "Generated by scripts/area_breakdown.tcl from $def_file"
puts $out ""

proc unit_name {unit} {
  global unit_label
  expr {[info exists unit_label($unit)] ? $unit_label($unit) : $unit}
}

proc write_table {out title values number_format} {
  global units classes class_label
  puts $out $title
  set line [format "%-20s" unit]
  foreach class $classes {
    append line [format " %11s" $class_label($class)]
  }
  puts $out "$line [format %11s total]"
  set sums {}
  foreach unit $units {
    if {![dict exists $values $unit]} continue
    set line [format "%-20s" [unit_name $unit]]
    set sum 0
    foreach class $classes {
      set value [lookup $values [list $unit $class] 0]
      append line [format " $number_format" $value]
      set sum [expr {$sum + $value}]
      dict set sums $class [expr {[lookup $sums [list $class] 0] + $value}]
    }
    puts $out "$line [format $number_format $sum]"
  }
  set line [format "%-20s" total]
  set sum 0
  foreach class $classes {
    set value [lookup $sums [list $class] 0]
    append line [format " $number_format" $value]
    set sum [expr {$sum + $value}]
  }
  puts $out "$line [format $number_format $sum]"
  puts $out ""
}

write_table $out "Standard-cell area (um2)" $area_of %11.1f
write_table $out "Cell count" $count_of %11d

puts $out "Totals"
puts $out [format "%-28s %12.1f um2 in %d cells" "standard cells" $cell_area [dict size $cell_class]]
set spare_area [expr {[dict exists $area_of spares] ? [dict get $area_of spares spare] : 0.0}]
puts $out [format "%-28s %12.1f um2 in %d cells, %.2f%% of the standard cells" "spare groups" $spare_area $spares \
  [expr {100.0 * $spare_area / $cell_area}]]
puts $out [format "%-28s %12.1f um2 in %d banks" "SRAM banks" $sram_area $srams]
puts $out [format "%-28s %12.1f um2" "cells and SRAM" $total_area]
puts $out [format "%-28s %12.1f um2 (%.2f x %.2f um)" "core" $core_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $out [format "%-28s %12.1f %%" "utilization" $utilization]
puts $out [format "%-28s %12d cells, left out" "fill and decap" $fill_cells]
puts $out ""

# Show which units the repair buffers serve
# Buffers outside every cone sit on reset, scan or clock nets.
set served_area {}
set served_count {}
dict for {inst owner} $served {
  set master [$inst getMaster]
  dict set served_area $owner [expr {[lookup $served_area [list $owner] 0.0] + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr served_count $owner
}
puts $out "Repair buffers by the unit whose logic they sit in"
puts $out [format "%-20s %8s %11s" unit cells um2]
foreach unit $units {
  if {![dict exists $served_count $unit]} continue
  set label [expr {$unit eq "other" ? "reset, scan, clock" : [unit_name $unit]}]
  puts $out [format "%-20s %8d %11.1f" $label [dict get $served_count $unit] [dict get $served_area $unit]]
}
puts $out ""

# Flops by register: the column units side by side, the others in lists
set eoc_units [lrange $units 0 15]
set eoc_registers {}
foreach unit $eoc_units {
  if {[dict exists $register_flops $unit]} {
    lappend eoc_registers {*}[dict keys [dict get $register_flops $unit]]
  }
}
puts $out "Flops by register in the column units g_eoc\[0\] to g_eoc\[15\]"
set line [format "%-28s" register]
for {set column 0} {$column < 16} {incr column} {
  append line [format " %4d" $column]
}
puts $out $line
foreach register [lsort -unique $eoc_registers] {
  set line [format "%-28s" $register]
  foreach unit $eoc_units {
    append line [format " %4d" [lookup $register_flops [list $unit $register] 0]]
  }
  puts $out $line
}
puts $out ""

foreach unit [lrange $units 16 end] {
  if {![dict exists $register_flops $unit]} continue
  puts $out "Flops by register in [unit_name $unit]"
  foreach register [lsort [dict keys [dict get $register_flops $unit]]] {
    puts $out [format "  %-44s %5d" $register [dict get $register_flops $unit $register]]
  }
  puts $out ""
}
close $out
puts "area: wrote $out_file"
