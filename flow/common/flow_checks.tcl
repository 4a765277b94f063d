# Flow health checks

# Count a problem and print it
proc flow_check_fail {message} {
  puts "flow-check: FAIL $message"
  incr ::flow_check_failures
}

# Read the constraints again and catch names that match nothing
proc check_constraint_matches {sdc_file} {
  sta::redirect_string_begin
  read_sdc $sdc_file
  set text [sta::redirect_string_end]
  set misses 0
  foreach line [split $text "\n"] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
      flow_check_fail "constraint: $line"
      incr misses
    }
  }
  puts "flow-check: constraints read from $sdc_file, $misses names match nothing"
}

# Every endpoint has a clock and a constraint
proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    foreach line [split $text "\n"] {
      flow_check_fail "timing setup: $line"
    }
  } else {
    puts "flow-check: every endpoint is clocked and constrained"
  }
}

# Macros are placed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      flow_check_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_check_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      flow_check_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_bounds} $boxes {
      lassign $other_bounds ax0 ay0 ax1 ay1
      lassign $bounds bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        flow_check_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $bounds
  }
  puts "flow-check: [expr {[llength $boxes] / 2}] macros checked"
}

# Every supply pin of every instance is on a supply net
proc check_supplies {} {
  set loose 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        incr loose
        if {$loose <= 10} {
          flow_check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      } elseif {[$net getSigType] ne $type} {
        incr loose
        flow_check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {$loose > 10} {
    flow_check_fail "[expr {$loose - 10}] more supply pins are unconnected"
  }
  puts "flow-check: $pins supply pins checked, $loose unconnected"
}
