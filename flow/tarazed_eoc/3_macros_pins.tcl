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

# Place the partitions along the north edge, under the port band
# Their edges lie off the site and row grid, so they are placed in the
# database rather than by the macro placer.
# Partition p serves double columns 16p to 16p + 15, so its copies go west to
# east in the order of their names, 1,600 um apart.
set partitions [instances_of eoc_partition]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
lassign [band_plan [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]] memory_y band_top
lassign [north_plan $band_top $partition_height] partition_y
set index 0
foreach partition $partitions {
  place_block $partition [expr {$margin + 1600 * $index}] $partition_y
  incr index
}
puts [format "macros: %d partitions at y = %.2f um" [llength $partitions] $partition_y]

# Place the frame FIFO's memories at the band's centre
# Pins face south to the frame and clock pins. The rows below hold the FIFO's
# read path at the pins, the rows above the merge and packer. The gap between
# the memories carries the write data of their inner halves down to the pins.
set memories [instances_of $sram_master]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
lassign [band_plan [ord::dbu_to_microns [$memory_master getHeight]]] memory_y band_top
# The outer edges go out to whole global routing cells (7.2 um), so that no
# cell at the memories' upper corners is left with a sliver of its tracks.
set memory_x(lo) [expr {floor(($die_width / 2 - $memory_gap / 2 - $memory_width) / $gcell) * $gcell}]
set memory_x(hi) [expr {ceil(($die_width / 2 + $memory_gap / 2 + $memory_width) / $gcell) * $gcell - $memory_width}]
foreach memory $memories {
  set half [expr {[string match *_lo.* [$memory getName]] ? "lo" : "hi"}]
  set memory_of($half) $memory
  place_block $memory $memory_x($half) $memory_y
  puts "macros: [$memory getName] at x = $memory_x($half) um"
}

# Cut rows under the memories, with room at their pins
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells out of the gap between the memories
# Its tracks are the only way up past the memories near the centre, for the
# write data of the memories' inner halves, the resets and the clocks.
create_blockage -region [list [expr {$memory_x(lo) + $memory_width}] [expr {$memory_y - $halo}] \
  $memory_x(hi) [expr {$memory_y + [ord::dbu_to_microns [$memory_master getHeight]] + $halo}]]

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

# Clocks and frame handshake between the memories
set centre [expr {$die_width / 2}]
place_south {core_clk ts_clk frame_valid frame_ready} $centre 1.92

# Resets and test controls east of the AXI4-Lite pins
# Their trees reach the whole band. From between the memories they took the
# gap's tracks, which the memories' write data needs, and from the memories'
# outer edges the tracks of the rows under them.
place_south {core_rst_n ts_rst_n scan_mode scan_en} [expr {$axi_pins_x + 200}] 1.92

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

# Stack each bit's read path under its memory pin
# The read data arrives 6.96 ns after the clock at the slow corner and leaves
# no time for a wire, so its register stands in the row under the pins. Below
# it come the four prefetch registers and the output register of the same
# frame bit, every second row, with the frame_data pin under them. Left free,
# the prefetch buffer was drawn into one heap beside a memory, and all 64 bits
# ran under both memories twice, which overflowed the rows there.
set site_width 0.48
set read_row [expr {$read_rows - 1}]
set row_y [expr {$core_bottom + $read_row * $row_height}]
proc stack_row {row cells} {
  set y [expr {$::core_bottom + $row * $::row_height}]
  set free_x 0
  foreach item [lsort -real -index 0 $cells] {
    lassign $item pin_x flop
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set x [expr {max($free_x, $::site_width * round(($pin_x - $width / 2) / $::site_width))}]
    $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus FIRM
    set free_x [expr {$x + $width}]
  }
}
set prefetch_depth 4
set anchored 0
foreach memory $memories {
  set first_bit [expr {[string match *_lo.* [$memory getName]] ? 0 : 32}]
  set stack {}
  foreach term [$memory getITerms] {
    if {![regexp {^B_DOUT\[(\d+)\]$} [[$term getMTerm] getName] -> bit] || [$term getNet] eq "NULL"} {
      continue
    }
    set pin_x [ord::dbu_to_microns [[$term getBBox] xCenter]]
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        dict lappend stack $read_row [list $pin_x [$load getInst]]
      }
    }
    set frame_bit [expr {$first_bit + $bit}]
    set names {}
    for {set entry 0} {$entry < $prefetch_depth} {incr entry} {
      lappend names [expr {$read_row - 2 - 2 * $entry}] "u_frame_fifo.buffer\\\[[expr {$entry * 64 + $frame_bit}]\\\]*"
    }
    lappend names [expr {$read_row - 2 - 2 * $prefetch_depth}] "u_frame_fifo.frame_data\\\[$frame_bit\\\]*"
    foreach {row pattern} $names {
      set cells [get_cells $pattern]
      if {[llength $cells] != 1} {
        error "macros: [llength $cells] cells match $pattern"
      }
      dict lappend stack $row [list $pin_x [$block findInst [get_full_name $cells]]]
    }
  }
  dict for {row cells} $stack {
    stack_row $row $cells
    incr anchored [llength $cells]
  }
}
puts "macros: $anchored read path registers fixed under the memory pins, the read data at y = $row_y um"

# Put each clock gate of the stacked registers in the free row below them
# The gates of one prefetch entry share their enable, so the placer heaped
# them together, and each gated clock ran 500 um along the rows to its six
# registers. Each gate now stands at the middle of its registers.
set gates_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set rows {}
  set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  foreach load $loads {
    set flop [$load getInst]
    if {[$flop getPlacementStatus] eq "FIRM" && [[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock]} {
      lappend xs [ord::dbu_to_microns [[$flop getBBox] xCenter]]
      lappend rows [expr {round(([ord::dbu_to_microns [lindex [$flop getLocation] 1]] - $core_bottom) / $row_height)}]
    }
  }
  if {[llength $xs] == 0 || 2 * [llength $xs] < [llength $loads]} {
    continue
  }
  set centre_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set row [expr {[lindex [lsort -integer $rows] 0] - 1}]
  dict lappend gates_by_row $row [list $centre_x $inst]
}
set gated 0
dict for {row gates} $gates_by_row {
  stack_row $row $gates
  incr gated [llength $gates]
}
puts "macros: $gated clock gates fixed under their stacked registers"

# Put the frame path's clock gate at the foot of the gap between the memories
# It clocks the memories, the FIFO under them and the merge and packer over
# them. Placed freely, it sat at the low memory's outer corner, and its tree
# reached the merge 3.3 ns after the gate, 2 ns after the rest of the band.
set path_gate [$block findInst u_path_gate.u_cell]
stack_row 0 [list [list $centre $path_gate]]

# Give every constant pin a tie cell of its own
# Synthesis shares one tie among many pins. Split later, the memories' ties
# could not enter the fenced rows under their pins and stacked up beside the
# memories, and 256 tie wires a memory ran under it. Split here, each takes
# its load's name and joins that unit's fence. Each tie is set beside its
# load, off the rows where the load is a memory, so the ties are left to the
# placer.
repair_tie_fanout -separation 1.0
set_opt_config -keep_tie_cells 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    $inst setPlacementStatus NONE
  }
}

# Put the memories' ties in the free row under the read data registers
# Left to the placer, they drifted along the rows, and a quarter of a
# memory's 256 tie wires ran under it.
set ties {}
foreach memory $memories {
  foreach term [$memory getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend ties [list [ord::dbu_to_microns [[$term getBBox] xCenter]] [$load getInst]]
      }
    }
  }
}
stack_row [expr {$read_row - 1}] $ties
puts "macros: [llength $ties] memory ties fixed under their pins"

# Fence a unit: its registers and the gates that only they read
# The placer keeps other cells out of a fence, so a fence of registers alone
# would push their own logic away from them. Gates between the given source
# registers and the unit's registers join the fence too, even where they also
# drive others. The registers named last join with only the gates that the
# unit's own registers drive.
proc output_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == output"]
}

proc input_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == input"]
}

proc fence {name boxes patterns {sources {}} {guests {}}} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  set members $registers
  set after_sources [dict create]
  if {[llength $sources] > 0} {
    foreach cell [get_fanout -from [output_pins [get_cells $sources]] -only_cells] {
      dict set after_sources [get_full_name $cell] 1
    }
  }
  foreach cell [get_fanin -to [input_pins [get_cells [dict keys $registers]]] -only_cells] {
    set name_of_cell [get_full_name $cell]
    if {$name_of_cell eq "" || [dict exists $members $name_of_cell]} {
      continue
    }
    set master [[$block findInst $name_of_cell] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $after_sources $name_of_cell] && ![$master isSequential]} {
      dict set members $name_of_cell 1
      continue
    }
    set own 1
    foreach end [get_fanout -from [output_pins $cell] -endpoints_only -only_cells] {
      if {![dict exists $registers [get_full_name $end]]} {
        set own 0
        break
      }
    }
    if {$own} {
      dict set members $name_of_cell 1
    }
  }
  if {[llength $guests] > 0} {
    set after_unit [dict create]
    foreach cell [get_fanout -from [output_pins [get_cells [dict keys $registers]]] -only_cells] {
      dict set after_unit [get_full_name $cell] 1
    }
    set guest_cells [get_cells $guests]
    foreach cell $guest_cells {
      dict set members [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [input_pins $guest_cells] -only_cells] {
      set name_of_cell [get_full_name $cell]
      if {[dict exists $after_unit $name_of_cell] && ![[[$block findInst $name_of_cell] getMaster] isSequential]} {
        dict set members $name_of_cell 1
      }
    }
  }
  set members [dict keys $members]
  set region [odb::dbRegion_create $block $name]
  set room 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set area 0
  foreach member $members {
    set inst [$block findInst $member]
    $region addInst $inst
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
  puts [format "macros: fence %s (%.0f %.0f) (%.0f %.0f) holds %d cells, %.0f um2, %.0f%% full" \
    $name {*}[lindex $boxes 0] [llength $members] $area [expr {100.0 * $area / $room}]]
}

# Fence the merge and packer north of the memories
# Unguided, the placer drew them beside the eastern memory, 1 mm from the
# centre, towards the two eastern receivers. The merge's comparison of the
# four heads joins the fence: left out, it sank into the rows under the
# memories, the nearest free rows to the centre, and took every head bus
# there. The receivers' head registers join it with the gates of the pop,
# but without their read muxes, so that the pop comes back to them over a
# short way.
set memory_top [expr {$memory_y + [ord::dbu_to_microns [$memory_master getHeight]] + $halo}]
fence merge_packer [list [list $memory_x(lo) $memory_top [expr {$memory_x(hi) + $memory_width}] $band_top]] \
  {u_merge.* u_packer.*} {u_rx*.head* u_rx*.done_latest*} {u_rx*.head*}

# Thin out the cells at the memories' outer upper corners
# The head buses of both receivers on a side turn into the merge rows there,
# and the write data of the memories' outer halves turns down.
set corner_width 80.0
set corner_height 120.0
foreach x [list [expr {$memory_x(lo) - $corner_width}] [expr {$memory_x(hi) + $memory_width}]] {
  create_blockage -region [list $x [expr {$memory_top - $corner_height}] [expr {$x + $corner_width}] $band_top] -max_density 30
}

# Fence the frame FIFO and the time-stamp counter in the rows under the memories
# The stacked registers are fixed already; the fence brings their muxes, clock
# gates and the FIFO's counters to them and keeps the receive FIFOs beside the
# memories out of these rows, whose tracks the read path and the write data
# need. The time-stamp counter shares the fence, which keeps it at its ts_clk
# pin: its Gray outputs reach every partition, so the placer found no better
# spot for it and drew it 2.2 mm west. In the merge rows it added to their
# overflow.
set read_top [expr {$memory_y - $halo}]
set read_boxes {}
foreach half {lo hi} {
  lappend read_boxes [list $memory_x($half) $core_bottom [expr {$memory_x($half) + $memory_width}] $read_top]
}
fence frame_fifo $read_boxes {u_frame_fifo.* u_ts_counter.*}

# Fence the registers and counters at the AXI4-Lite pins
# Their only wide buses run between the two of them, and each partition sends
# the counters four event lines. Unguided, they spread 1.2 mm east of the pins
# and filled the rows west of the memories, so that receiver 1's FIFO went east
# of the memories, away from its input stages.
set registers_width 400.0
fence registers [list [list [expr {$axi_pins_x - $registers_width / 2}] $core_bottom \
  [expr {$axi_pins_x + $registers_width / 2}] $band_top]] {u_regs.* u_counters.*}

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
    # Stage 0 registers are first_word and first_done; later stages are bits
    # of the packed stage_word and stage_done buses
    set patterns [list "$receiver.stage_valid\\\[$stage\\\]*"]
    if {$stage == 0} {
      lappend patterns "$receiver.first_word*" "$receiver.first_done*"
    } else {
      foreach {bus width} {stage_word 32 stage_done 22} {
        for {set bit [expr {$stage * $width}]} {$bit < ($stage + 1) * $width} {incr bit} {
          lappend patterns "$receiver.$bus\\\[$bit\\\]*"
        }
      }
    }
    fence ${receiver}_stage$stage [list [list [expr {$x - 30}] $core_bottom [expr {$x + 30}] $band_top]] $patterns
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
