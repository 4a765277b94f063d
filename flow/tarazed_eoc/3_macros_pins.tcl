# Blocks, memories and pins

source flow/tarazed_eoc/settings.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

proc place_block {inst x y} {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place the partitions along the north edge
# They reach about 1 um past the core, whose edges follow the site and row grid,
# so they are placed in the database rather than by the macro placer.
# Partition p serves double columns 16p to 16p + 15, so its copies go west to
# east in the order of their names, 1,600 um apart.
set partitions [instances_of eoc_partition]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set partition_y [expr {$die_height - $margin - $partition_height}]
set index 0
foreach partition $partitions {
  place_block $partition [expr {$margin + 1600 * $index}] $partition_y
  incr index
}
puts [format "macros: %d partitions at y = %.2f um" [llength $partitions] $partition_y]

# Place the frame FIFO's memories at the band's centre
# Pins face south to the frame and clock pins. The strip below (nine rows)
# holds the FIFO's registers at the pins, the strip above (eight rows) the
# merge and packer.
set memories [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_gap 20
set memory_y 52
set memory_x(lo) [expr {$die_width / 2 - $memory_gap / 2 - $memory_width}]
set memory_x(hi) [expr {$die_width / 2 + $memory_gap / 2}]
foreach memory $memories {
  set half [expr {[string match *_lo.* [$memory getName]] ? "lo" : "hi"}]
  set memory_of($half) $memory
  place_block $memory $memory_x($half) $memory_y
  puts "macros: [$memory getName] at x = $memory_x($half) um"
}

# Cut rows under the memories, with room at their pins
set halo 4
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins of the north edge
# Each column port lies straight above the partition pin on its net, on the
# same layer, so that the matrix lines drop through the 10 um margin.
suppress_message PPL 70
set placed 0
foreach port [concat [get_ports col_data*] [get_ports col_valid*] [get_ports col_token*] [get_ports ts_drop*]] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] ne "eoc_partition"} {
      continue
    }
    set pin_box [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$pin_box getTechLayer] getName]
    set origin [[$term getInst] getLocation]
    set x [ord::dbu_to_microns [expr {[lindex $origin 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary
    incr placed
  }
}
puts "pins: $placed column pins on the north edge"

# Pins of the south edge
# A group is centred on its anchor at the given pitch. Spots already taken
# are passed over, so later groups slide aside.
set taken {}
proc place_south {ports anchor pitch {layer Metal4}} {
  global taken
  set x [expr {$anchor - ([llength $ports] - 1) * $pitch / 2.0}]
  foreach port $ports {
    while {[lsearch -exact $taken [expr {round($x / 0.48)}]] >= 0} {
      set x [expr {$x + 0.48}]
    }
    set track [expr {round($x / 0.48)}]
    lappend taken $track
    place_pin -pin_name $port -layer $layer -location [list [expr {$track * 0.48}] 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Frame data under the memory pins that hold each bit
# frame_data[31:0] lie in the low memory, [63:32] in the high one.
foreach {half first} {lo 0 hi 32} {
  set origin [$memory_of($half) getLocation]
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin_box [lindex [[lindex [[$memory_master findMTerm "B_DOUT\[$bit\]"] getMPins] 0] getGeometry] 0]
    set x [ord::dbu_to_microns [expr {[lindex $origin 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_south [list "frame_data\[[expr {$first + $bit}]\]"] $x 0.48
  }
}

# Clocks, core reset, frame handshake and test controls between the memories
set centre [expr {$die_width / 2}]
place_south {core_clk ts_clk core_rst_n ts_rst_n frame_valid frame_ready scan_mode scan_en} $centre 1.92

# AXI4-Lite in the west half, s_axil_aclken nearest the centre
set axi [lsearch -all -inline -not [port_names s_axil_*] s_axil_aclken]
lappend axi s_axil_aclken
place_south $axi $axi_pins_x 0.96

# Scan pins of the partitions under their south gaps
foreach port [port_names scan_in*] {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "eoc_partition"} {
      lappend partition_scan([[$term getInst] getName]) $port [string map {scan_in scan_out} $port]
    }
  }
}
foreach partition $partitions {
  set gap [ord::dbu_to_microns [[$partition getBBox] xCenter]]
  place_south $partition_scan([$partition getName]) [expr {$gap - 40}] 0.96
}

# Scan pins of the top's chains
# The ts_clk chain sits at the clock pins, the axi_clk chain at the AXI4-Lite
# pins, and the core_clk chains spread west to east, since they are cut from
# the core flops by location.
set top_ports [top_scan_ports]
set chain_clocks [scan_chain_clocks [scan_flops_by_clock] [llength $top_ports]]
set core_ports [lmap port $top_ports clock $chain_clocks {expr {$clock eq "core_clk" ? $port : [continue]}}]
foreach port $top_ports clock $chain_clocks {
  set pair [list $port [string map {scan_in scan_out} $port]]
  switch $clock {
    ts_clk {place_south $pair $centre 0.96}
    axi_clk {place_south $pair $axi_pins_x 0.96}
    core_clk {
      set index [lsearch -exact $core_ports $port]
      place_south $pair [expr {($index + 0.5) * $die_width / [llength $core_ports]}] 0.96
    }
  }
}
puts "pins: scan pins of the top's [llength $top_ports] chains placed"

# Put each memory output register below its pin
# The read data arrives 6.96 ns after the clock at the slow corner and leaves
# no time for a wire. Placed freely, these registers were drawn towards the
# output buffers and lost 1.5 ns, so they are fixed in the row under the pins.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set row_height 3.78
set site_width 0.48
set row_y [expr {$core_bottom + floor(($memory_y - $halo - $row_height - $core_bottom) / $row_height) * $row_height}]
set anchored 0
foreach memory $memories {
  set free_x 0
  set outputs {}
  foreach term [$memory getITerms] {
    if {![string match B_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
      continue
    }
    set pin_box [$term getBBox]
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend outputs [list [ord::dbu_to_microns [$pin_box xCenter]] [$load getInst]]
      }
    }
  }
  foreach item [lsort -real -index 0 $outputs] {
    lassign $item pin_x flop
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set x [expr {max($free_x, $site_width * round(($pin_x - $width / 2) / $site_width))}]
    $flop setOrient [expr {round(($row_y - $core_bottom) / $row_height) % 2 ? "MX" : "R0"}]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    $flop setPlacementStatus FIRM
    set free_x [expr {$x + $width}]
    incr anchored
  }
}
puts "macros: $anchored memory output registers fixed under their pins at y = $row_y um"

# Fence a unit: its registers and the gates that only they read
# The placer keeps other cells out of a fence, so a fence of registers alone
# would push their own logic away from them.
proc fence {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      dict set registers [get_full_name $cell] 1
    }
  }
  set members [dict keys $registers]
  foreach cell [get_fanin -to [get_pins -of_objects [get_cells [dict keys $registers]] -filter "direction == input"] -only_cells] {
    set name_of_cell [get_full_name $cell]
    if {$name_of_cell eq "" || [dict exists $registers $name_of_cell]} {
      continue
    }
    set own 1
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] {
      if {![dict exists $registers [get_full_name $end]]} {
        set own 0
        break
      }
    }
    if {$own} {
      lappend members $name_of_cell
    }
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set area 0
  foreach member $members {
    set inst [$block findInst $member]
    $region addInst $inst
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
  set fill [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
  puts [format "macros: fence %s (%.0f %.0f) (%.0f %.0f) holds %d cells, %.0f um2, %.0f%% full" \
    $name $x1 $y1 $x2 $y2 [llength $members] $area $fill]
}

# Fence the merge and packer north of the memories
# Unguided, the placer drew them beside the eastern memory, 1 mm from the
# centre, towards the two eastern receivers.
set memory_top [expr {$memory_y + [ord::dbu_to_microns [$memory_master getHeight]] + $halo}]
set band_top [expr {$margin + $band}]
fence merge_packer $memory_x(lo) $memory_top [expr {$memory_x(hi) + $memory_width}] $band_top {u_merge.* u_packer.*}

# Fence the time-stamp counter beside the ts_clk pin
# Its Gray outputs reach every partition, so the placer finds no better spot
# and drew it 2.2 mm west; beside the pin, ts_clk needs no long trunk.
set ts_pin_x [ord::dbu_to_microns [[[$block findBTerm ts_clk] getBBox] xCenter]]
fence ts_counter [expr {$ts_pin_x - 80}] $core_bottom [expr {$ts_pin_x + 80}] [expr {$row_y - 0.01}] u_ts_counter.*

# Fence the forward stages of the outer receivers along the band
# Each stage of the receiver whose partition lies west or east of the memories
# gets a box at an even share of the way from the partition's south gap to the
# memories' edge. Unguided, these stages followed the promise bus to the merge
# and left 3.2 mm of wire in the first stage.
set memory_east [expr {$memory_x(hi) + $memory_width}]
foreach partition $partitions {
  set gap_x [ord::dbu_to_microns [[$partition getBBox] xCenter]]
  if {$gap_x > $memory_x(lo) - 200 && $gap_x < $memory_east + 200} {
    continue
  }
  set first_stage [get_fanout -from [get_pins [$partition getName]/sort_valid] -endpoints_only -only_cells]
  set receiver [lindex [split [get_full_name [lindex $first_stage 0]] .] 0]
  set edge_x [expr {$gap_x < $centre ? $memory_x(lo) : $memory_east}]
  set stage_count [llength [get_cells $receiver.stage_valid*]]
  for {set stage 0} {$stage < $stage_count} {incr stage} {
    set x [expr {$gap_x + ($stage + 1.0) / ($stage_count + 1) * ($edge_x - $gap_x)}]
    set patterns {}
    foreach bus {stage_valid stage_word stage_done} {
      set width [expr {[llength [get_cells $receiver.$bus*]] / $stage_count}]
      for {set bit [expr {$stage * $width}]} {$bit < ($stage + 1) * $width} {incr bit} {
        lappend patterns "$receiver.$bus\\\[$bit\\\]*"
      }
    }
    fence ${receiver}_stage$stage [expr {$x - 30}] $core_bottom [expr {$x + 30}] $band_top $patterns
  }
}

# Check that every port is placed
set loose 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [[$term getNet] getSigType] eq "SIGNAL"} {
    puts "pins: [$term getName] is not placed"
    incr loose
  }
}
if {$loose > 0} {
  error "pins: $loose ports are not placed"
}

save_stage 3_macros_pins
