# Partition placement

source flow/eoc_partition/settings.tcl
load_stage 4_pdn

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Fence a set of cells into a box
proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  lassign $box x1 y1 x2 y2
  puts [format "regions: %s holds %d cells in %.0f x %.0f um" $name [llength $cells] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

proc matching {pattern} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    set inst
  }
}

# Collect each column unit by its registers and their fan-in logic
# The placer keeps every other cell out of a fence, so a unit's logic must
# be fenced with its registers. Synthesis flattened the netlist and only
# registers keep the unit's name, so logic that feeds the registers of one
# unit alone is counted to that unit. Logic shared by several units, such as
# the time base buffers, stays free.
set cones {}
for {set column 0} {$column < 16} {incr column} {
  set unit($column) [matching "g_eoc\\\[$column\\\].*"]
  set seen {}
  set queue $unit($column)
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {![$source isOutputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $seen $driver]} continue
        dict set seen $driver 1
        lappend queue $driver
      }
    }
  }
  foreach inst [dict keys $seen] {
    dict lappend cones $inst $column
  }
}
dict for {inst columns} $cones {
  if {[llength $columns] == 1} {
    lappend unit($columns) $inst
  }
}

# Fence each column unit under its own column, as deep as its area needs
# at the partition's utilization
for {set column 0} {$column < 16} {incr column} {
  set left [expr {max($core_left, $column_pitch * $column + $column_offset)}]
  set right [expr {min($core_right, $column_pitch * ($column + 1) + $column_offset)}]
  set area 0.0
  foreach inst $unit($column) {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set depth [expr {$area / ($right - $left) / $target_utilization}]
  fence eoc_$column [list $left [expr {$core_top - $depth}] $right $core_top] $unit($column)
}

# Fence the root clock gate and its enable register at the clock pin
# The gated and the free tree then both start from the south centre, where
# the ungated registers of the sorter also sit.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [ord::dbu_to_microns [[$clock_pin getBBox] xCenter]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set root_box [list [expr {$clock_x - 30}] $core_bottom [expr {$clock_x + 30}] [expr {$core_bottom + 30}]]
fence root_gate $root_box [concat [matching u_root_gate.*] [matching gate_enable*]]

# Place once for wire length, to give the scan flops their places
global_placement -density 0.65

# Stitch the scan chains by location
# The flops are split west to east into bands of equal count, one chain a
# band. Each chain climbs the west half of its band and comes back down the
# east half, so that both its ends lie near the south pins.
proc flop_x {inst} { lindex [[$inst getBBox] xCenter] }
proc flop_y {inst} { lindex [[$inst getBBox] yCenter] }
proc by_x {a b} { expr {[flop_x $a] - [flop_x $b]} }

# Order flops in rows of 20 um, alternating west and east
proc serpentine {flops north} {
  set row_height [ord::microns_to_dbu 20]
  set rows {}
  foreach inst $flops {
    dict lappend rows [expr {[flop_y $inst] / $row_height}] $inst
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -command by_x [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set flops [lsort -command by_x $flops]
set chain_length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
if {$chain_length > $scan_chain_limit} {
  error "scan: $chain_length flops a chain is over the limit of $scan_chain_limit"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] [serpentine [lrange $band $half end] 0]]

  # Keep a synchronizer's first stage off the chain's end
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && [string match *stage1* [[lindex $order $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # Replace the buffer that held scan_out low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  foreach inst [lmap term [$tied getITerms] {$term getInst}] {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $tied
  $port connect $previous
  puts "scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Give each tied pin its own tie cell, next to it
# Most ties hold unused memory inputs, which are spread along the banks.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Remove synthesis's buffers inside the logic
# Synthesis chose them before the cells had places; repair after placement
# buffers the nets that need it. Buffers on port nets stay, since the time
# stamp passes through the partition on them.
set inner_buffers {}
foreach inst [$block getInsts] {
  if {![[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]} continue
  set on_port 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      set on_port 1
    }
  }
  if {!$on_port} {
    lappend inner_buffers [$inst getName]
  }
}
remove_buffers [get_cells $inner_buffers]

# Place for timing with the chains in
# Buffers that placement adds would join no fence and be pushed out of
# the column units, so this pass only weights nets, and repair follows
# once the fences are gone.
global_placement -timing_driven -density 0.65 -keep_resize_below_overflow 0

# Release the column fences
# The root gate and its enable register stay fenced at the clock pin.
foreach region [$block getRegions] {
  if {![string match eoc_* [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Repair slew, load and fanout, scan controls included
# Repair leaves nets under case analysis alone, so the scan controls are
# freed for it and held at their functional values again afterwards.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_controls

# Add the spare groups where the placed logic has settled
# They come after the chains, which they stay off, after the removal of
# synthesis's buffers, which would take the spare buffers too, and after
# repair, which would size them.
source flow/common/spares.tcl
insert_spares $spare_groups $pnr_dir/spares.tsv

# Legalize
detailed_placement
improve_placement
check_placement

source_hook place

# Report timing and area
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded

save_stage 5_place
