# Power of the whole block, flat, from one activity file
#
# Reads the top's and the partition's netlists (plain-name copies), the
# cells and SRAMs of one corner and, for routed netlists, each level's
# extracted parasitics: the top's own, and the partition's at each of its
# four instances. Writes the power groups (JSON) and every cell's power
# (TSV). Stops on a missing file, on a net with loads that the parasitics
# leave unannotated, and on a pin that the activity leaves unannotated.

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}
proc fail {message} {
  puts "power: FAIL $message"
  exit 1
}
proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner [setting POWER_CORNER typ]
if {![info exists cell_corner($corner)]} {
  fail "unknown corner '$corner'"
}
# Wires: 'extracted' reads both levels' parasitics, 'none' reads none
set wires [setting POWER_WIRES]
if {$wires ni {extracted none}} {
  fail "POWER_WIRES must be 'extracted' or 'none', not '$wires'"
}
set vcd [setting POWER_VCD]
set json [setting POWER_JSON]
set cells_tsv [setting POWER_CELLS]

read_liberty [need [setting PLATFORM_DIR]/lib/sg13g2_stdcell_$cell_corner($corner).lib]
read_liberty [need [setting SRAM_DIR]/lib/${sram_master}_$sram_corner($corner).lib]
read_verilog [need [setting POWER_PARTITION_NETLIST]]
read_verilog [need [setting POWER_TOP_NETLIST]]
link_design tarazed_eoc
set partitions [get_cells -filter "ref_name == eoc_partition" *]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions linked, 4 expected"
}

# Clocks at their functional periods; the activity file sets every toggle
create_clock -name core_clk -period 8.6955 [get_ports core_clk]
create_clock -name ts_clk -period 25.0 [get_ports ts_clk]

# Annotate the wires: the top's, then the partition's at each instance
if {$wires eq "extracted"} {
  read_spef [need [setting POWER_TOP_SPEF]]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [need [setting POWER_PARTITION_SPEF]]
  }
  # A driver left unannotated counts as a miss when its net reaches a load.
  # Outputs that drive nothing (spare cells, unused SRAM outputs and ties,
  # unused address bits) have no wire to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set partial -1
  set loose 0
  set missed {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
      set section full
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "full"} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set nets [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set nets [get_nets -quiet $name]
      } else {
        fail "unannotated driver '$name' is neither a pin nor a port"
      }
      set loads 0
      foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_full_name $load] ne $name} {
            incr loads
          }
        }
      }
      if {$loads > 0} {
        lappend missed $name
      } else {
        incr loose
      }
    } elseif {[string trim $line] ne "" && ![regexp {^  } $line]} {
      fail "unparsed annotation line '$line'"
    }
  }
  if {$partial < 0} {
    fail "the annotation report gave no count of partly annotated drivers"
  }
  puts "power: parasitics: $unannotated drivers unannotated, $loose of them drive no load, $partial partly annotated"
  if {[llength $missed] > 0 || $partial > 0} {
    fail "[llength $missed] nets with loads and $partial drivers partly without parasitics, first: [lrange $missed 0 9]"
  }
}

# Annotate the activity and require every pin
read_vcd -scope tarazed_eoc_tb/dut [need $vcd]
sta::redirect_string_begin
report_activity_annotation
set report [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $report -> annotated] || ![regexp {unannotated\s+(\d+)} $report -> unannotated]} {
  fail "the activity report gave no counts: $report"
}
puts "power: activity: $annotated pins annotated, $unannotated unannotated"
if {$unannotated > 0} {
  fail "$unannotated pins have no activity"
}

report_power
report_power -format json -digits 6 > $json

# Every cell's power, for the classes
set out [open $cells_tsv w]
puts $out "instance\tmaster\tinternal_W\tswitching_W\tleakage_W\ttotal_W"
set count 0
set scene [sta::cmd_scene]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master eq "eoc_partition"} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $out "[get_full_name $cell]\t$master\t$internal\t$switching\t$leakage\t$total"
  incr count
}
close $out
puts "power: $count cells written to $cells_tsv, groups to $json"
