# Spare cell check

source flow/common/kit.tcl
source flow/common/spares.tcl

proc fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

# Read the level's settings and layout
if {![info exists ::env(SPARES_LEVEL)] || $::env(SPARES_LEVEL) ni {eoc_partition tarazed_eoc}} {
  fail "SPARES_LEVEL must be eoc_partition or tarazed_eoc"
}
set level $::env(SPARES_LEVEL)
source flow/$level/settings.tcl
set def_file [expr {[info exists ::env(SPARES_DEF)] ? $::env(SPARES_DEF) : "build/$level/final/$level.def"}]
if {![file readable $def_file]} {
  fail "no readable DEF at $def_file"
}
read_kit_lefs
if {$level eq "tarazed_eoc"} {
  set abstract $partition_views/eoc_partition.lef
  if {![file readable $abstract]} {
    fail "no partition abstract at $abstract"
  }
  read_lef $abstract
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
set block [ord::get_db_block]
puts "spares: $def_file"

# Spoil the loaded layout on request, to see the check fail
set break_mode [expr {[info exists ::env(SPARES_BREAK)] ? $::env(SPARES_BREAK) : ""}]
set victim ""
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_0 [$inst getName]]} {
    set victim $inst
    break
  }
}
switch -- $break_mode {
  "" {}
  open {
    set gate [$block findInst clock_spare_gate_0]
    if {$gate eq "NULL"} {
      fail "no spare clock gate to spoil"
    }
    [$gate findITerm GATE] disconnect
    puts "spares: one spare clock gate spoiled on purpose (open)"
  }
  resize - untie - remove {
    if {$victim eq ""} {
      fail "no spare to spoil"
    }
    switch -- $break_mode {
      resize { $victim swapMaster [[ord::get_db] findMaster sg13g2_nand2_2] }
      untie { [$victim findITerm A] disconnect }
      remove { odb::dbInst_destroy $victim }
    }
    puts "spares: one spare spoiled on purpose ($break_mode)"
  }
  default {
    fail "unknown break $break_mode (resize, untie, remove or open)"
  }
}

set failures 0
proc fault {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "spares: FAIL $message"
  }
}

# List the spares that the settings ask for
set tied_pins 0
foreach {master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getName] ne "CLK"} {
      incr tied_pins $count
    }
  }
}
set ties_per_group [expr {($tied_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set expected {}
set groups {}
foreach {name patterns count gate} $spare_groups {
  for {set band 0} {$band < $count} {incr band} {
    set group [expr {$count > 1 ? "$name$band" : $name}]
    lappend groups $group
    foreach {master_name number} $spare_cells {
      for {set index 0} {$index < $number} {incr index} {
        dict set expected spare_${group}_[spare_kind $master_name]_$index $master_name
      }
    }
    for {set index 0} {$index < $ties_per_group} {incr index} {
      dict set expected spare_${group}_[spare_kind $spare_tie_cell]_$index $spare_tie_cell
    }
  }
}

# Every spare is there, placed and of its own master
dict for {name master_name} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    fault "$name is [[$inst getMaster] getName], not $master_name"
  }
  if {![$inst isPlaced]} {
    fault "$name is not placed"
  }
}
set extra 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
    fault "[$inst getName] is not in the settings"
    incr extra
  }
}

# Find the spare clock gate above a clock net, through the tree's buffers
proc spare_clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_spare_gate_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Each spare clock gate stays shut: its test enable on its own tie, and its
# enable from its flop, whose data and reset sit on that tie
proc driver_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
set spare_gate_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_spare_gate_* $name]} continue
  incr spare_gate_count
  regexp {_([0-9]+)$} $name -> index
  set tie clock_spare_tie_$index
  set driver [driver_of [$inst findITerm SCE]]
  if {$driver eq "" || [$driver getName] ne $tie || [[$driver getMaster] getName] ne $spare_tie_cell} {
    fault "$name/SCE is not tied low by $tie"
  }
  # Hold repair may buffer the enable's net
  set enable [driver_of [$inst findITerm GATE]]
  while {$enable ne "" && [$enable getName] ne "clock_spare_enable_$index" &&
         [regexp {^sg13g2_(buf|dlygate)} [[$enable getMaster] getName]]} {
    set enable [driver_of [$enable findITerm A]]
  }
  if {$enable eq "" || [$enable getName] ne "clock_spare_enable_$index"} {
    fault "$name/GATE is not driven by clock_spare_enable_$index"
    continue
  }
  foreach pin {D RESET_B} {
    set driver [driver_of [$enable findITerm $pin]]
    if {$driver eq "" || [$driver getName] ne $tie || [[$driver getMaster] getName] ne $spare_tie_cell} {
      fault "[$enable getName]/$pin is not tied low by $tie"
    }
  }
}
set gates_expected [expr {$spare_clock_gates ? [llength [lsort -unique [lmap {name patterns count gate} $spare_groups {set gate}]]] : 0}]
if {$spare_gate_count != $gates_expected} {
  fault "$spare_gate_count spare clock gates, $gates_expected expected (one for each unit gate that the groups name where the level gates its spare flops)"
}

# Inputs sit on their group's ties, outputs are open and flops are clocked
# behind a spare clock gate
set tie_loads {}
dict for {name master_name} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $master_name eq $spare_tie_cell} continue
  regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} $name -> group
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fault "$name/$pin drives [$net getName]"
      }
      continue
    }
    if {$pin eq "CLK"} {
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] < 2} {
        fault "$name/$pin is not on a clock net"
      } elseif {$spare_clock_gates && [spare_clock_source $net] eq ""} {
        fault "$name/$pin is not behind a spare clock gate"
      }
      continue
    }
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $spare_tie_cell || ![string match spare_${group}_* [$driver getName]]} {
      fault "$name/$pin is not tied by a tie of spare group $group"
      continue
    }
    dict incr tie_loads [$driver getName]
  }
}

# Each tie holds at most the fanout limit
set busiest 0
dict for {tie loads} $tie_loads {
  set busiest [expr {max($busiest, $loads)}]
  if {$loads > $spare_tie_fanout} {
    fault "$tie drives $loads pins, over $spare_tie_fanout"
  }
}

if {$failures > 20} {
  puts "spares: [expr {$failures - 20}] more faults"
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "spares: %s %d spares in %d groups, %d ties driving at most %d pins, %d spare clock gates shut, %d faults" \
  $verdict [dict size $expected] [llength $groups] [dict size $tie_loads] $busiest $spare_gate_count $failures]
exit [expr {$failures ? 1 : 0}]
