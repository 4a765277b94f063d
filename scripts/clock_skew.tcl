# Clock skew at port registers and spare flops

source flow/common/kit.tcl

set level [expr {[info exists ::env(SKEW_LEVEL)] ? $::env(SKEW_LEVEL) : ""}]
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
set stage [expr {[info exists ::env(SKEW_STAGE)] ? $::env(SKEW_STAGE) : "latest"}]
set break_mode [expr {[info exists ::env(SKEW_BREAK)] ? $::env(SKEW_BREAK) : ""}]

# Limits from each clock's mean arrival
# A register passes within the larger of the share and the fixed time, with
# looser figures for memories and partitions.
set flop_share 0.02
set flop_limit 0.300
set macro_share 0.03
set macro_limit 0.500

if {$level ni {eoc_partition tarazed_eoc}} {
  puts "skew: FAIL SKEW_LEVEL must be eoc_partition or tarazed_eoc, not '$level'"
  exit 1
}
if {$break_mode ni {"" late spare}} {
  puts "skew: FAIL unknown SKEW_BREAK mode '$break_mode' (late or spare)"
  exit 1
}
if {![info exists corner_name($corner)]} {
  puts "skew: FAIL unknown corner '$corner' (slow, typ or fast)"
  exit 1
}

# Take the routed layout, else the one after the clock tree
set candidates [dict create routed build/$level/final/$level.def cts build/$level/pnr/7_cts.def]
if {[info exists ::env(SKEW_DEF)]} {
  set candidates [list $::env(SKEW_DEF)]
} elseif {$stage eq "latest"} {
  set candidates [dict values $candidates]
} elseif {[dict exists $candidates $stage]} {
  set candidates [list [dict get $candidates $stage]]
} else {
  puts "skew: FAIL unknown stage '$stage' (routed, cts or latest)"
  exit 1
}
set def_file ""
foreach candidate $candidates {
  if {[file readable $candidate]} {
    set def_file $candidate
    break
  }
}
if {$def_file eq ""} {
  puts "skew: FAIL $level has no clock tree yet ([join $candidates { and }] missing)"
  exit 1
}
puts "skew: $level at the $corner corner, $def_file"

# Read the layout with its timing
read_kit_lefs
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_name($corner).lib
read_liberty $::env(SRAM_DIR)/lib/${sram_master}_$sram_corner_name($corner).lib
if {$level eq "tarazed_eoc"} {
  read_lef build/eoc_partition/views/eoc_partition.lef
  read_liberty build/eoc_partition/views/eoc_partition_$corner.lib
}
read_def $def_file
source flow/common/parasitics.tcl
set_session_rc $corner

# Extract the routed wires, or estimate them from placement before routing
# The extraction reaches the timer only through a SPEF that is read back.
if {[string match */final/* $def_file] || [info exists ::env(SKEW_DEF)]} {
  set spef_dir [expr {[info exists ::env(SKEW_SPEF_DIR)] ? $::env(SKEW_SPEF_DIR) : "build/checks/skew"}]
  file mkdir $spef_dir
  set spef $spef_dir/${level}_$corner.spef
  write_corner_spef $spef $corner
  read_spef $spef
  puts "skew: wires extracted from the routes, capacitance x $capacitance_scale($corner)"
} else {
  estimate_parasitics -placement
  puts "skew: wires estimated from placement"
}
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Collect the registers that capture an input or launch an output
# Scan and reset ports are left out, since they reach every register.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(scan_|core_clk|ts_clk|core_rst_n|ts_rst_n|rst_n|s_axil_aresetn)} $name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# Read the tree inside a partition from its view at this corner
# The view gives it as max_clock_tree_path, a table by the slew at the clock
# pin; the entry for 0.1 ns is taken, as the top's tree stage does. The
# partition's registers are clocked that much after its pin.
set partition_insertion 0.0
if {$level eq "tarazed_eoc"} {
  set file [open build/eoc_partition/views/eoc_partition_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"} $text -> row]} {
    puts "skew: FAIL no max_clock_tree_path in the partition's $corner view"
    exit 1
  }
  set partition_insertion [lindex [split $row ,] 3]
  puts [format "skew: partition registers %.3f ns after the partition's clock pin" $partition_insertion]
}

# Find the clock pin of the register on a data pin, and its latest arrival
proc clock_arrival {data_pin} {
  set cell [get_cells -of_objects $data_pin]
  set master [get_property $cell ref_name]
  set clock_pin CLK
  if {[string match {RM_IHPSG13_*} $master]} {
    set clock_pin "[string index [get_property $data_pin lib_pin_name] 0]_CLK"
  } elseif {$master eq "eoc_partition"} {
    set clock_pin core_clk
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $clock_pin} {
      set arrival [get_property $pin arrival_max_rise]
      if {$master eq "eoc_partition"} {
        set arrival [expr {$arrival + $::partition_insertion}]
      }
      return [list [get_full_name $cell] $arrival $master]
    }
  }
  error "no clock pin $clock_pin on [get_full_name $cell]"
}

# Take every pin from the path ends first, since a later timing query frees them
set register_pins {}
foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![$path_end is_unconstrained] && [$path_end target_clk] ne "NULL"} {
    lappend register_pins [get_name [$path_end target_clk]] [$path_end pin]
  }
}
foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  if {![$path_end is_unconstrained] && [$path_end target_clk] ne "NULL"} {
    lappend register_pins [get_name [$path_end target_clk]] [[[$path_end path] start_path] pin]
  }
}
# Load one port register's clock net on request, to show that the check catches it
if {$break_mode eq "late"} {
  set cell [get_cells -of_objects [lindex $register_pins 1]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set_load 1.0 [get_nets -of_objects $pin]
      puts "skew: clock net of [get_full_name $cell] loaded with 1 pF on purpose"
    }
  }
}

# Leave out ports and clock gates, whose enables are timed as checks too
set arrivals {}
foreach {clock pin} $register_pins {
  if {[get_property $pin is_port] || [string match {sg13g2_*lgcp_*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lassign [clock_arrival $pin] name arrival master
  dict set arrivals $clock $name [list $arrival $master]
}
if {[dict size $arrivals] == 0} {
  puts "skew: FAIL no port register found"
  exit 1
}

# Judge each clock: insertion delay, spread and the worst distance from the mean
set failures 0
puts [format "skew: %-8s %8s %6s %6s %9s %9s %9s %9s %9s %9s  %s" clock period flops macros min_ns mean_ns max_ns spread_ns worst_ns limit_ns verdict]
foreach clock [lsort [dict keys $arrivals]] {
  set period [get_property [get_clocks $clock] period]
  set registers [dict get $arrivals $clock]
  set values [lmap {name entry} $registers {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set flops 0
  set macros 0
  set worst 0.0
  set worst_name ""
  set passed 1
  foreach {name entry} $registers {
    lassign $entry arrival master
    if {[info exists ::env(SKEW_LIST)]} {
      puts [format "skew:   offset %s %s %s %+.3f" $clock $master $name [expr {$arrival - $mean}]]
    }
    if {[string match {RM_IHPSG13_*} $master] || $master eq "eoc_partition"} {
      incr macros
      set limit [expr {max($macro_share * $period, $macro_limit)}]
    } else {
      incr flops
      set limit [expr {max($flop_share * $period, $flop_limit)}]
    }
    set distance [expr {abs($arrival - $mean)}]
    if {$distance > $limit} {
      set passed 0
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
      set worst_limit $limit
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts [format "skew: %-8s %8.3f %6d %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $clock $period $flops $macros \
    $low $mean $high [expr {$high - $low}] $worst $worst_limit $verdict]
  puts "skew:   farthest from the mean: $worst_name"
}

# Hold each spare flop's clock within the registers that its group serves
# A spare flop that a change takes joins those registers' paths, so its
# clock must arrive as theirs do: between their 5th and 95th percentile,
# give or take the margin. The groups and the cells that each serves are
# the level's spare settings.
source flow/$level/settings.tcl
set spare_margin 0.050
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}
proc clock_pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![string match spare_* $name] && ![string match clock_spare_* $name]} {
    lappend register_clocks $name $pin
  }
}
set spare_flops [get_cells -quiet spare_*_sdfrbpq_*]
if {[llength $spare_flops] == 0} {
  puts "skew: FAIL no spare flop found"
  exit 1
}
if {$break_mode eq "spare"} {
  set_load 1.0 [get_nets -of_objects [cell_pin [lindex $spare_flops 0] CLK]]
  puts "skew: clock net of [get_full_name [lindex $spare_flops 0]] loaded with 1 pF on purpose"
}
set spare_failures 0
foreach {group patterns count gate} $spare_groups {
  set values {}
  foreach {name pin} $register_clocks {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend values [clock_pin_arrival $pin]
        break
      }
    }
  }
  set values [lsort -real $values]
  set served [llength $values]
  if {$served < 2} {
    puts "skew: FAIL spare group $group serves $served registers"
    incr spare_failures
    continue
  }
  set low [expr {[lindex $values [expr {int(0.05 * ($served - 1))}]] - $spare_margin}]
  set high [expr {[lindex $values [expr {int(ceil(0.95 * ($served - 1)))}]] + $spare_margin}]
  set pattern [expr {$count > 1 ? "^spare_${group}\[0-9\]+_sdfrbpq_" : "^spare_${group}_sdfrbpq_"}]
  set spares [lmap flop $spare_flops {expr {[regexp $pattern [get_full_name $flop]] ? $flop : [continue]}}]
  if {[llength $spares] == 0} {
    puts "skew: FAIL spare group $group has no spare flop"
    incr spare_failures
    continue
  }
  set arrivals {}
  foreach flop $spares {
    set arrival [clock_pin_arrival [cell_pin $flop CLK]]
    lappend arrivals $arrival
    if {$arrival < $low || $arrival > $high} {
      puts [format "skew: FAIL %s at %.3f ns, outside %.3f to %.3f ns of the %d registers it serves" \
        [get_full_name $flop] $arrival $low $high $served]
      incr spare_failures
    }
  }
  puts [format "skew: spare flops of %-8s %2d at %.3f to %.3f ns, within %.3f to %.3f ns of %d registers served" \
    $group [llength $spares] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high $served]
}
if {$spare_failures} {
  incr failures
}

if {$failures} {
  puts "skew: FAIL $failures clocks or spare sets at the $corner corner"
  exit 1
}
puts "skew: PASS every clock and every spare flop at the $corner corner"
exit 0
