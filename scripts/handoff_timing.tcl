# Time one level of the hand-off at one corner, as an integrator's tool reads it
# Run in OpenROAD, one level and corner a session:
#   HANDOFF_DIR=build/handoff LEVEL=tarazed_eoc CORNER=slow openroad -exit scripts/handoff_timing.tcl
# It reads only the hand-off files and the kit's views: the level's LEF and
# DEF, the corner's Liberty, SPEF and the functional SDC, with the
# partition's LEF and Liberty model at the top. The derates of the
# integration notes' corner table are added, since the SDC files leave them
# to the chip. It prints the worst setup and hold slack, and fails on a
# missing file, on an unplaced design, or on any driver of the DEF that the
# SPEF leaves out.

foreach name {HANDOFF_DIR LEVEL CORNER PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "handoff-timing: FAIL $name is not set"
    exit 1
  }
}
set dir $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
  puts "handoff-timing: FAIL unknown corner $corner"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    puts "handoff-timing: FAIL missing $file"
    exit 1
  }
  return $file
}

# Views of the kit, then of the partition at the top
read_lef [need $platform/lef/sg13g2_tech.lef]
read_lef [need $platform/lef/sg13g2_stdcell.lef]
read_lef [need $sram_dir/lef/$sram.lef]
read_liberty [need $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
read_liberty [need $sram_dir/lib/${sram}_$sram_corner($corner).lib]
if {$level eq "tarazed_eoc"} {
  read_lef [need $dir/eoc_partition.lef]
  read_liberty [need $dir/eoc_partition_$corner.lib]
}

# The level's own files
read_def [need $dir/$level.def]
read_spef [need $dir/${level}_$corner.spef]
read_sdc [need $dir/${level}_func.sdc]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every cell placed
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "handoff-timing: FAIL $unplaced instances are not placed"
  exit 1
}
# Every driver with a load must be in the SPEF; open outputs (the spare
# cells', the banks' unread port) have no wire to annotate
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "handoff-timing: FAIL no count of unannotated drivers in:\n$annotation"
  exit 1
}
set open 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "handoff-timing: FAIL unannotated driver $name is neither a pin nor a port"
    exit 1
  }
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads == 0} {
    incr open
  } else {
    lappend missing $name
  }
}
if {$open + [llength $missing] != $listed} {
  puts "handoff-timing: FAIL read [expr {$open + [llength $missing]}] of $listed unannotated drivers"
  exit 1
}
puts "handoff-timing: $level $corner, $listed drivers without parasitics, $open of them with no load"
if {[llength $missing] > 0} {
  puts "handoff-timing: FAIL the SPEF leaves out [llength $missing] driven nets, first [lindex $missing 0]"
  exit 1
}

# The worst endpoint of each check, over the path groups
foreach {check delay} {setup max hold min} {
  with_output_to_variable report [list report_checks -path_delay $delay -format end -group_path_count 1 -digits 3]
  set worst ""
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
  }
  if {$worst eq ""} {
    puts "handoff-timing: FAIL no $check endpoint in:\n$report"
    exit 1
  }
  puts [format "handoff-timing: %s %s %s %+.3f ns at %s" $level $corner $check {*}$worst]
}
