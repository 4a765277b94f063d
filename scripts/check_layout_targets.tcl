# Layout targets of both levels

source flow/common/kit.tcl

set level [expr {[info exists ::env(LAYOUT_LEVEL)] ? $::env(LAYOUT_LEVEL) : ""}]
set break_mode [expr {[info exists ::env(LAYOUT_BREAK)] ? $::env(LAYOUT_BREAK) : ""}]
set withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist

set failures 0
proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "layout: PASS $name: $detail"
  } else {
    puts "layout: FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "layout: FAIL $failures checks"
    exit 1
  }
  puts "layout: PASS all checks"
  exit 0
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc memories {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Pick the routed layout where it exists, else the placed one
switch -- $level {
  eoc_partition {
    set placed_def build/eoc_partition/pnr/5_place.def
    set routed_def build/eoc_partition/final/eoc_partition.def
  }
  tarazed_eoc {
    set placed_def build/tarazed_eoc/pnr/6_place.def
    set routed_def build/tarazed_eoc/final/tarazed_eoc.def
  }
  default {
    puts "layout: FAIL LAYOUT_LEVEL must be eoc_partition or tarazed_eoc, not '$level'"
    exit 1
  }
}
if {$break_mode ni {"" channel orientation keepout} || ($break_mode in {channel keepout} && $level ne "tarazed_eoc")} {
  puts "layout: FAIL unknown LAYOUT_BREAK mode '$break_mode' (channel or keepout at the top, or orientation)"
  exit 1
}
set routed [file readable $routed_def]
set def_file [expr {$routed ? $routed_def : $placed_def}]
if {![file readable $def_file]} {
  puts "layout: FAIL cannot read $def_file"
  exit 1
}
puts "layout: $level [expr {$routed ? "routed" : "placed"}], $def_file"

# Hold the placed partition to its floorplan with the floorplan check
if {$level eq "eoc_partition"} {
  if {![file readable $placed_def]} {
    report "placed floorplan" 0 "cannot read $placed_def"
  } else {
    puts "layout: floorplan check of $placed_def"
    set status [catch {exec env -u CHECK_BREAK CHECK_DEF=$placed_def openroad -exit -no_init scripts/check_floorplan.tcl 2>@1} output]
    foreach line [split $output \n] {
      if {[string match {check: *} $line]} {
        puts "layout:   $line"
      }
    }
    report "placed floorplan" [expr {$status == 0}] "scripts/check_floorplan.tcl on $placed_def"
  }
}

# Read the layout
read_kit_lefs
if {$level eq "tarazed_eoc"} {
  read_lef build/eoc_partition/views/eoc_partition.lef
}
read_def $def_file
set block [ord::get_db_block]

# Spoil the layout on request, to show that the checks catch it
if {$break_mode in {channel orientation}} {
  set victim [expr {$break_mode eq "channel" ? "u_part1" : [[lindex [memories] 0] getName]}]
  set inst [$block findInst $victim]
  $inst setPlacementStatus PLACED
  if {$break_mode eq "channel"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 15]}] $y
    puts "layout: $victim moved 15 um east on purpose"
  } else {
    $inst setOrient MY
    puts "layout: $victim turned to MY on purpose"
  }
}

# Find the die and the core
set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set srams [memories]
set core_boxes {}
foreach row [$block getRows] {
  lappend core_boxes [$row getBBox]
}
foreach sram $srams {
  lappend core_boxes [$sram getBBox]
}
set core_left [tcl::mathfunc::min {*}[lmap box $core_boxes {um [$box xMin]}]]
set core_bottom [tcl::mathfunc::min {*}[lmap box $core_boxes {um [$box yMin]}]]
set core_right [tcl::mathfunc::max {*}[lmap box $core_boxes {um [$box xMax]}]]
set core_top [tcl::mathfunc::max {*}[lmap box $core_boxes {um [$box yMax]}]]

# Check that the withdrawn memory is nowhere in the layout
set named 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $withdrawn} {
    incr named
  }
}
report "withdrawn memory in layout" [expr {$named == 0}] "$named instances of $withdrawn in $def_file"

# Check that no netlist or layout of the level names it
set files [glob -nocomplain build/$level/synth/*.v build/$level/pnr/*.v build/$level/pnr/*.def \
  build/$level/final/*.v build/$level/final/*.def build/checks/${level}_*.v]
if {[llength $files] == 0} {
  report "withdrawn memory in files" 0 "no netlist or layout of $level found"
} else {
  set status [catch {exec tclsh scripts/check_withdrawn.tcl {*}$files 2>@1} output]
  report "withdrawn memory in files" [expr {$status == 0}] "[llength $files] netlists and layouts of $level"
  if {$status} {
    puts [join [lsearch -all -inline [split $output \n] {*FAIL*}] \n]
  }
}

if {$level eq "eoc_partition"} {
  # Report utilization of the routed partition: cells and memories over the core
  if {$routed} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match {sg13g2_fill*} $master] || [string match {sg13g2_decap*} $master]} {
        continue
      }
      set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    puts [format "layout: routed utilization %.1f%% (%.0f of %.0f um2), after the tree and repair" \
      [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]
  }

  # Check the memories: two, MX, on the core's south edge
  report "memory count" [expr {[llength $srams] == 2}] "[llength $srams] of $sram_master"
  foreach sram $srams {
    set bottom [um [[$sram getBBox] yMin]]
    report "memory [$sram getName]" [expr {[$sram getOrient] eq "MX" && abs($bottom - $core_bottom) < 0.01}] \
      "[$sram getOrient] at y = $bottom um, core bottom at $core_bottom um, MX on the south edge wanted"
  }
  finish
}

# Check the partitions: R0, at x = 10 + 1600p, under the port band
# The port band's rows start on the first whole row above the partitions'
# 4 um halo and end 10 um under the die's north edge.
set partition_left 10.0
set partition_pitch 1600.0
set partition_halo 4.0
set north_margin 10.0
set channel_limit 30.0
set partitions {}
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst "u_part$index"]
  if {$inst eq "NULL"} {
    report "partition u_part$index" 0 "not in the layout"
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set top [um [$box yMax]]
  set band_bottom $die_top
  set band_top $top
  set row_height 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box yMin]] >= $top - 0.001} {
      set band_bottom [expr {min($band_bottom, [um [$row_box yMin]])}]
      set band_top [expr {max($band_top, [um [$row_box yMax]])}]
      set row_height [um [$row_box dy]]
    }
  }
  set wanted [expr {$partition_left + $partition_pitch * $index}]
  set under_band [expr {$row_height > 0 && $band_bottom - $top >= $partition_halo && $band_bottom - $top < $partition_halo + $row_height && abs($die_top - $band_top - $north_margin) < 0.01}]
  if {$row_height > 0} {
    set band [format "%.2f um under the port band, whose rows end %.2f um under the north edge" \
      [expr {$band_bottom - $top}] [expr {$die_top - $band_top}]]
  } else {
    set band [format "no port band above it, %.2f um under the north edge" [expr {$die_top - $top}]]
  }
  report "partition u_part$index" [expr {[$inst getOrient] eq "R0" && abs($x - $wanted) < 0.01 && $under_band}] \
    [format "%s at x = %.2f um (%.0f wanted), %s" [$inst getOrient] $x $wanted $band]
}

# Check the channels between neighbouring partitions
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west [[lindex $partitions [expr {$index - 1}]] getBBox]
  set east [[lindex $partitions $index] getBBox]
  set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
  report "channel [expr {$index - 1}] to $index" [expr {$channel >= 0 && $channel <= $channel_limit}] \
    [format "%.2f um, at most %.0f" $channel $channel_limit]
}

# Check the frame FIFO's memories: two, R0
report "memory count" [expr {[llength $srams] == 2}] "[llength $srams] of $sram_master"
foreach sram $srams {
  report "memory [$sram getName]" [expr {[$sram getOrient] eq "R0"}] "[$sram getOrient], R0 wanted"
}

# Check pin sides: column pins north in their column's 100 um, the rest south
set column_pitch 100.0
set misplaced {}
set north 0
set south 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  set name [$term getName]
  set pin [lindex [$term getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set column -1
  if {[regexp {^col_data\[(\d+)\]$} $name -> bit]} {
    set column [expr {$bit / 32}]
  } elseif {[regexp {^col_(valid|token)\[(\d+)\]$} $name -> kind bit]} {
    set column $bit
  } elseif {[regexp {^ts_drop\[(\d+)\]$} $name -> bit]} {
    set column [expr {$bit / 14}]
  }
  if {$column >= 0} {
    incr north
    if {abs([um [$box yMax]] - $die_top) > 0.01 || $x < $column_pitch * $column || $x >= $column_pitch * ($column + 1)} {
      lappend misplaced [format "%s at (%.2f, %.2f)" $name $x [um [$box yMin]]]
    }
  } else {
    incr south
    if {abs([um [$box yMin]] - $die_bottom) > 0.01} {
      lappend misplaced [format "%s at (%.2f, %.2f), off the south edge" $name $x [um [$box yMin]]]
    }
  }
}
report "pin sides" [expr {[llength $misplaced] == 0}] \
  "$north column pins north in their columns, $south pins south[expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 4] {; }]" : ""}]"

# Check that the top draws nothing on Metal1 to Metal3 inside a partition
# Its wires may overlap a partition's pin shapes, which is the connection,
# and nothing else. The rule holds for the routed layout's GDS.
set gds build/tarazed_eoc/final/tarazed_eoc.gds
if {!$routed} {
  puts "layout: the top is not routed yet, so the partition keep-out is not checked"
} elseif {![file readable $gds]} {
  report "partition keep-out" 0 "cannot read $gds"
} else {
  set command [list python3 scripts/partition_keepout.py $gds eoc_partition]
  if {$break_mode eq "keepout"} {
    lappend command --break
  }
  set status [catch {exec {*}$command 2>@1} output]
  foreach line [split $output \n] {
    if {[string match {keepout: *} $line] && ![string match {keepout: PASS*} $line] && ![string match {keepout: FAIL*} $line]} {
      puts "layout:   $line"
    }
  }
  report "partition keep-out" [expr {$status == 0}] "top shapes on Metal1 to Metal3 inside the partitions' outlines, beyond their pins, in $gds"
}

finish
