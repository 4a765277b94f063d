# Slack at the partitions' pins

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
proc fail {message} {
  puts "pins: $message"
  exit 1
}

# Inputs, by default the sign-off runs' own layouts and parasitics
# PINS_MODEL is flat (each partition by its netlist and SPEF) or views (each
# partition by its Liberty model of the corner).
set model [setting PINS_MODEL flat]
set corner [setting PINS_CORNER slow]
set top_run [setting PINS_TOP_RUN build/signoff/tarazed_eoc]
set partition_run [setting PINS_PARTITION_RUN build/signoff/eoc_partition]
set views [setting PINS_VIEWS build/eoc_partition/views]
set table [setting PINS_TABLE build/pin_slacks/${model}_$corner.tsv]
set mode [setting PINS_MODE func]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Refuse a model, corner or file that the run cannot use
if {$model ni {flat views}} {
  fail "PINS_MODEL must be flat or views, not '$model'"
}
if {![info exists cell_corner($corner)]} {
  fail "PINS_CORNER must be slow or fast, not '$corner'"
}

# Take the constraints as the top's sign-off run resolved them on the views
# The port budgets then count from the same register in both models. Read
# afresh on the flat design, they would count from a partition's register.
set sdc $top_run/timing/$mode/$cell_corner($corner)/effective.sdc
puts "pins: $model model at the $corner corner, top from $top_run, constraints from $sdc"
set inputs [list $sdc $top_run/layout/final.v $top_run/parasitics/$cell_corner($corner).spef]
if {$model eq "flat"} {
  lappend inputs $partition_run/layout/final.v $partition_run/parasitics/$cell_corner($corner).spef
} else {
  lappend inputs $views/eoc_partition_$corner.lib
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "missing $input"
  }
}

# Read the cells of this corner, and the partition by its view or netlist
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram}_$sram_corner($corner).lib
if {$model eq "views"} {
  read_liberty $views/eoc_partition_$corner.lib
} else {
  read_verilog $partition_run/layout/final.v
}
read_verilog $top_run/layout/final.v
link_design tarazed_eoc
set partitions [get_cells -filter "ref_name == eoc_partition" *]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions linked, 4 expected"
}

# Annotate the top's wires, and in the flat model each partition's at its instance
read_spef $top_run/parasitics/$cell_corner($corner).spef
if {$model eq "flat"} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_run/parasitics/$cell_corner($corner).spef
  }
}

# Read the constraints in the units that sign-off wrote them in
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc

# Take a slack as a number, or as untimed
proc slack_value {object property} {
  set value [get_property $object $property]
  if {[string toupper $value] in {INF -INF}} {
    return ""
  }
  if {![string is double -strict $value]} {
    fail "[get_full_name $object] has $property '$value'"
  }
  if {abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Take the worst slack over a set of pins
proc worst_slack {pins property} {
  set worst ""
  foreach object $pins {
    set value [slack_value $object $property]
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Find the slack of the worst path through each partition pin
# A path through a partition's input passes one of the loads inside it, and
# a path through its output one of the loads outside it, so in the flat model
# the worst slack over those loads is that of the pin.
set out [open $table w]
puts $out "pin\tdirection\tsetup\thold"
set timed 0
set pins 0
set clock_pins 0
foreach partition $partitions {
  set prefix [get_full_name $partition]/
  foreach pin [get_pins -of_objects $partition] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    incr pins
    if {$model eq "views"} {
      set loads [list $pin]
    } else {
      set loads {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_top_level_port]} {
          if {$direction eq "output" && [get_property $other direction] eq "output"} {
            lappend loads $other
          }
          continue
        }
        if {![$other is_leaf] || [get_property $other direction] ne "input"} {
          continue
        }
        set inside [string equal -length [string length $prefix] $prefix [get_full_name $other]]
        if {$inside == ($direction eq "input")} {
          lappend loads $other
        }
      }
      $iterator finish
    }

    # Leave out the clock pins, whose loads in the flat model are the tree's own
    set on_clock 0
    foreach load $loads {
      if {[get_property $load is_clock]} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      incr clock_pins
      continue
    }

    set setup [worst_slack $loads slack_max]
    set hold [worst_slack $loads slack_min]
    if {$setup eq "" && $hold eq ""} {
      continue
    }
    puts $out [join [list [get_full_name $pin] $direction $setup $hold] \t]
    incr timed
  }
}
close $out
puts "pins: $timed of $pins partition pins timed, $clock_pins clock pins left out, written to $table"
if {$timed == 0} {
  fail "no partition pin is timed"
}
