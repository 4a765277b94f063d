# Metal-only ECO of a routed level

set level $::env(ECO_LEVEL)
source flow/$level/settings.tcl
set change_file $::env(ECO_CHANGE)
set change_name [file rootname [file tail $change_file]]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/$level/eco/$change_name"}]
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$final_dir/$design.odb"}]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_fanout 8
# Window round the touched nets' pins whose other wires are held, and the
# reach round a joined pin's cell within which wires stay free, in um
set hold_margin 50.0
set hold_reach 1.0
file mkdir $eco_dir

# Refuse the change, before anything is routed or written
proc stop {message} {
  puts "eco: stop: $message"
  exit 2
}

# Read the change, one command a line, without comments
proc read_change {path} {
  set file [open $path]
  set commands {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    regsub {#.*} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] > 0} {
      lappend commands [list $number $words]
    }
  }
  close $file
  return $commands
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc is_spare {inst} {
  expr {[string match spare_* [plain_name $inst]] && [[$inst getMaster] getName] ni $::tie_masters}
}

proc is_spare_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match spare_* [plain_name $inst]] && [[$inst getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

proc signal_terms {inst} {
  lmap term [$inst getITerms] {
    expr {[[$term getMTerm] getSigType] in {POWER GROUND} ? [continue] : $term}
  }
}

proc is_clock_term {term} {
  set mterm [$term getMTerm]
  expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}
}

# A spare is in use once an output drives a net or an input has left its tie
proc spare_in_use {inst} {
  foreach term [signal_terms $inst] {
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} {
        return 1
      }
    } elseif {![is_clock_term $term] && ![is_spare_tie_net $net]} {
      return 1
    }
  }
  return 0
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc location {object} {
  if {[string match *dbBTerm* $object]} {
    return [center [$object getBBox]]
  }
  return [center [[$object getInst] getBBox]]
}

proc microns {point} {
  format "(%.2f, %.2f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]
}

# Distance from a point to the box round a set of points, 0 inside it
proc box_distance {point points} {
  lassign $point x y
  set xs [lmap item $points {lindex $item 0}]
  set ys [lmap item $points {lindex $item 1}]
  set dx [expr {max([tcl::mathfunc::min {*}$xs] - $x, 0, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max([tcl::mathfunc::min {*}$ys] - $y, 0, $y - [tcl::mathfunc::max {*}$ys])}]
  expr {$dx + $dy}
}

# Hold the wires of untouched nets as fixed shapes
# The router moves the wires of neighbouring nets to make way for new ones,
# dont_touch or not: at the top 9 neighbours of a hold buffer moved. Each net with wire in the window
# round the touched nets is made special for the routing, with its shapes
# copied into special wires and its own wire detached, so that the router
# takes them as fixed metal. Nets with wire on Metal1 or Metal2, or a via up
# from them, within reach of a cell that the change joins stay free, since
# the way into its pins may lie under them.
proc hold_wires {touched joined margin reach} {
  set xs {}
  set ys {}
  dict for {name net} $touched {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      lassign [location $term] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set margin [ord::microns_to_dbu $margin]
  set reach [ord::microns_to_dbu $reach]
  set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  set access [lmap inst [lsort -unique $joined] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }]
  set held {}
  set free 0
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[dict exists $touched [plain_name $net]] || [$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || ![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} {
      continue
    }
    set shapes {}
    set near 0
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set level [[$via getBottomLayer] getRoutingLevel]
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        lappend shapes [list [$shape getTechLayer] {*}$rect]
      }
      if {$level <= 2} {
        foreach area $access {
          if {[overlaps $rect $area]} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      incr free
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      odb::dbSBox_create $special {*}$item NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "eco: [llength $held] nets held as fixed metal, $free left free beside the joined pins"
  return $held
}

# Give the held nets their own wires back
proc release_wires {held} {
  foreach item $held {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax2 >= $bx1 && $ax1 <= $bx2 && $ay2 >= $by1 && $ay1 <= $by2}
}

# Read the routed level
if {$level eq "tarazed_eoc"} {
  read_top_libraries
} else {
  read_kit_libraries slow
}
read_db $start_db
set block [ord::get_db_block]
puts "eco: $change_name on $start_db"

# Check the commands and note what each one names
set finds {}
set uses {}
set connects {}
set disconnects {}
foreach command [read_change $change_file] {
  lassign $command number words
  set where "$change_file:$number"
  set verb [lindex $words 0]
  switch -- $verb {
    find {
      if {[llength $words] != 5 || !([lindex $words 1] eq "pin" && [lindex $words 3] eq "least-hold")
          && !([lindex $words 1] eq "net" && [lindex $words 3] eq "on")} {
        stop "$where: write 'find pin ALIAS least-hold CORNER' or 'find net ALIAS on PIN'"
      }
      dict set finds [lindex $words 2] [list $where {*}[lrange $words 1 end]]
    }
    use {
      if {[llength $words] == 5 && [lindex $words 1] eq "spare" && [lindex $words 3] eq "as"} {
        set name [lindex $words 4]
        set request [list type [lindex $words 2]]
      } elseif {[llength $words] == 4 && [lindex $words 2] eq "as"} {
        set name [lindex $words 3]
        set request [list instance [lindex $words 1]]
      } else {
        stop "$where: write 'use spare CELL-TYPE as NAME' or 'use SPARE-INSTANCE as NAME'"
      }
      if {[dict exists $uses $name] || [$block findInst $name] ne "NULL"} {
        stop "$where: $name names an instance already"
      }
      dict set uses $name [list $where {*}$request]
    }
    connect {
      if {[llength $words] != 3} {
        stop "$where: write 'connect INSTANCE/PIN NET'"
      }
      lappend connects [list $where {*}[lrange $words 1 end]]
    }
    disconnect {
      if {[llength $words] != 2} {
        stop "$where: write 'disconnect INSTANCE/PIN'"
      }
      lappend disconnects [list $where [lindex $words 1]]
    }
    add - remove - resize - swap - move - place {
      stop "$where: '$verb' would change a placed cell, and a metal-only change can only rewire"
    }
    default {
      stop "$where: unknown command '$verb'"
    }
  }
}

# Resolve the queries
# least-hold takes the worst hold endpoint of the timing run on the start
# layout that the make rule writes ahead of this stage.
set aliases {}
set query_pins {}
dict for {alias entry} $finds {
  lassign $entry where kind _ _ argument
  if {$kind eq "pin"} {
    set table_file $eco_dir/timing_start_$argument.tsv
    if {![file exists $table_file]} {
      stop "$where: no timing of the start layout at the $argument corner ($table_file)"
    }
    set table [open $table_file]
    set found ""
    while {[gets $table line] >= 0} {
      lassign [split $line \t] row_kind slack pin
      if {$row_kind eq "hold"} {
        set found $pin
        break
      }
    }
    close $table
    if {$found eq ""} {
      stop "$where: $table_file lists no hold endpoint"
    }
    dict set aliases $alias $found
    lappend query_pins $found
    puts "eco: $alias is $found, hold slack $slack ns at the $argument corner"
  }
}
dict for {alias entry} $finds {
  lassign $entry where kind _ _ argument
  if {$kind eq "net"} {
    set pin [expr {[dict exists $aliases $argument] ? [dict get $aliases $argument] : $argument}]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      stop "$where: $pin is no connected pin"
    }
    dict set aliases $alias [plain_name [$term getNet]]
    puts "eco: $alias is net [plain_name [$term getNet]], on $pin"
  }
}

proc resolve {word} {
  expr {[dict exists $::aliases $word] ? [dict get $::aliases $word] : $word}
}

proc split_pin {where word} {
  set pin [resolve $word]
  set slash [string last / $pin]
  if {$slash < 1} {
    stop "$where: $pin is no INSTANCE/PIN"
  }
  list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]
}

# Find the instance terminal of a pin, once the spares are mapped
proc find_term {where word} {
  lassign [split_pin $where $word] name pin
  if {[dict exists $::mapped $name]} {
    set inst [dict get $::mapped $name]
  } else {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    stop "$where: no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    stop "$where: [[$inst getMaster] getName] has no pin $pin"
  }
  return $term
}

# Map each new gate onto a free spare
# A named spare is taken as it is. Otherwise the free spare of the type is
# taken that lies nearest, summed over the nets it joins, to the box round
# each net's other pins. A gate whose nets reach only gates not yet mapped
# waits for them.
set spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    lappend spares $inst
  }
}
set mapped {}
set claimed {}
set disconnected_pins [lmap entry $disconnects {resolve [lindex $entry 1]}]

proc net_points {net_name gate} {
  set points {}
  set net [$::block findNet $net_name]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      set name "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
      if {$name ni $::disconnected_pins} {
        lappend points [location $term]
      }
    }
    foreach term [$net getBTerms] {
      lappend points [location $term]
    }
  }
  foreach entry $::connects {
    lassign $entry where pin_word net_word
    if {[resolve $net_word] ne $net_name} {
      continue
    }
    lassign [split_pin $where $pin_word] name pin
    if {$name eq $gate} {
      continue
    }
    if {[dict exists $::mapped $name]} {
      lappend points [center [[dict get $::mapped $name] getBBox]]
    } elseif {![dict exists $::uses $name]} {
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        lappend points [center [$inst getBBox]]
      }
    }
  }
  return $points
}

set waiting [dict keys $uses]
while {[llength $waiting] > 0} {
  set still {}
  foreach name $waiting {
    lassign [dict get $uses $name] where how value
    if {$how eq "instance"} {
      set inst [$block findInst $value]
      if {$inst eq "NULL" || ![is_spare $inst]} {
        stop "$where: $value is no spare"
      }
      if {[spare_in_use $inst] || $inst in $claimed} {
        stop "$where: spare $value is in use"
      }
    } else {
      set nets {}
      foreach entry $connects {
        lassign $entry entry_where pin_word net_word
        if {[lindex [split_pin $entry_where $pin_word] 0] eq $name} {
          set points [net_points [resolve $net_word] $name]
          if {[llength $points] > 0} {
            lappend nets $points
          }
        }
      }
      if {[llength $nets] == 0} {
        lappend still $name
        continue
      }
      set inst ""
      set free 0
      foreach spare $spares {
        if {[[$spare getMaster] getName] ne $value || $spare in $claimed || [spare_in_use $spare]} {
          continue
        }
        incr free
        set point [center [$spare getBBox]]
        set cost 0
        foreach points $nets {
          set cost [expr {$cost + [box_distance $point $points]}]
        }
        if {$inst eq "" || $cost < $best} {
          set inst $spare
          set best $cost
        }
      }
      if {$inst eq ""} {
        stop "$where: no free spare of $value, so $name would add a cell"
      }
    }
    dict set mapped $name $inst
    lappend claimed $inst
    puts "eco: $name is [plain_name $inst] ([[$inst getMaster] getName]) at [microns [center [$inst getBBox]]] um"
  }
  if {[llength $still] == [llength $waiting]} {
    stop "[lindex [dict get $uses [lindex $still 0]] 0]: [join $still {, }] join no placed pin"
  }
  set waiting $still
}

# Keep the placement of every instance, fill included
set placement {}
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
write_def $eco_dir/start.def

# Open an incremental routing session ahead of the edits
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Lift dont_touch from what the change rewires, and from the spare ties
# The database refuses to rewire a dont_touch instance or net (ODB-0370).
# All get it back once the nets are checked.
set held {}
proc hold_off {object} {
  if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $::held} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}
foreach entry [concat $disconnects $connects] {
  set term [find_term [lindex $entry 0] [lindex $entry 1]]
  hold_off [$term getInst]
  hold_off [$term getNet]
  if {[llength $entry] == 3} {
    hold_off [$block findNet [resolve [lindex $entry 2]]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [is_spare_tie_net $net]} {
    hold_off $net
    foreach term [$net getITerms] {
      hold_off [$term getInst]
    }
  }
}

# Rewire: disconnect, connect, then tie the inputs left open
set touched {}
set joined {}
set new_nets {}
set freed {}
foreach entry $disconnects {
  lassign $entry where word
  set term [find_term $where $word]
  set net [$term getNet]
  if {$net eq "NULL"} {
    stop "$where: [resolve $word] is not connected"
  }
  dict set touched [plain_name $net] $net
  $term disconnect
  if {[$term isInputSignal]} {
    dict set freed [$term getId] $term
  }
}
foreach entry $connects {
  lassign $entry where word net_word
  set term [find_term $where $word]
  set net_name [resolve $net_word]
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {[plain_name $old] eq $net_name} {
      stop "$where: [resolve $word] is on $net_name already"
    }
    if {![is_spare_tie_net $old]} {
      stop "$where: [resolve $word] is on [plain_name $old]; disconnect it first"
    }
    dict set touched [plain_name $old] $old
    $term disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  $term connect $net
  dict set touched $net_name $net
  lappend joined [$term getInst]
  dict unset freed [$term getId]
}

# Tie each input that the change left open to the nearest spare tie with room
set ties {}
foreach net [$block getNets] {
  if {[is_spare_tie_net $net]} {
    lappend ties $net
  }
}
dict for {id term} $freed {
  set point [location $term]
  set best ""
  foreach net $ties {
    if {[$net getITermCount] - 1 >= $tie_fanout} {
      continue
    }
    set driver [lindex [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
    set distance [box_distance $point [list [location $driver]]]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no spare tie with room for [plain_name [$term getInst]]/[[$term getMTerm] getName]"
  }
  $term connect $best
  dict set touched [plain_name $best] $best
  lappend joined [$term getInst]
  puts "eco: [plain_name [$term getInst]]/[[$term getMTerm] getName] tied to [plain_name $best]"
}

# Take out the tie nets that no longer reach a pin
set removed {}
set removed_objects {}
dict for {name net} $touched {
  if {[is_spare_tie_net $net] && [$net getITermCount] == 1} {
    [lindex [$net getITerms] 0] disconnect
    lappend removed_objects $net
    odb::dbNet_destroy $net
    lappend removed $name
    dict unset touched $name
  }
}

# Check the nets and the placement before routing
dict for {name net} $touched {
  set drivers [llength [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]]
  incr drivers [llength [lmap term [$net getBTerms] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]]
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$drivers != 1} {
    stop "net $name would have $drivers drivers"
  }
  if {$name in $new_nets && $pins < 2} {
    stop "new net $name would reach no load"
  }
  set loads [expr {$pins - $drivers}]
  if {$loads > $tie_fanout} {
    stop "net $name would drive $loads pins, over the Liberty's fanout limit of $tie_fanout"
  }
}
if {[llength [$block getInsts]] != [dict size $placement]} {
  stop "the change would add or remove an instance"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placement [$inst getName]] || [dict get $placement [$inst getName]] ne $now} {
    stop "the change would move or resize [plain_name $inst]"
  }
}
foreach object $held {
  if {$object ni $removed_objects} {
    $object setDoNotTouch 1
  }
}
puts "eco: [dict size $mapped] spares used, [dict size $touched] nets to route, [llength $new_nets] of them new,\
  [llength $removed] tie nets removed"

# Route the touched nets again, and only those
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set held_wires [hold_wires $touched $joined $hold_margin $hold_reach]
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
release_wires $held_wires

# Check the wires
set drc_report $eco_dir/check_drc.rpt
drt::check_drc -output_file $drc_report
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco: routing left violations, see $drc_report"
}
check_antennas -report_file $eco_dir/antennas.rpt
source_hook eco_check

# Note what was done
set record [open $eco_dir/eco.tsv w]
puts $record "# $change_name on $start_db, written by flow/common/eco.tcl"
dict for {name inst} $mapped {
  puts $record "spare\t$name\t[plain_name $inst]\t[[$inst getMaster] getName]"
}
dict for {name net} $touched {
  puts $record "net\t$name\t[expr {$name in $new_nets ? "new" : "rerouted"}]"
}
foreach name $removed {
  puts $record "net\t$name\tremoved"
}
close $record
set timed_pins $query_pins
foreach entry $connects {
  set pin [resolve [lindex $entry 1]]
  if {![dict exists $uses [lindex [split_pin [lindex $entry 0] $pin] 0]] && $pin ni $timed_pins} {
    lappend timed_pins $pin
  }
}
set pins [open $eco_dir/pins.txt w]
puts $pins [join $timed_pins \n]
close $pins

# Write the database, the DEF, the netlist and the GDS
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v
puts "eco: $eco_dir/$design.def"
set ::env(STREAM_DEF) $eco_dir/$design.def
set ::env(STREAM_GDS) $eco_dir/$design.gds
exec python3 flow/$level/9_stream.py >@ stdout 2>@ stderr

# Compare with the start: cells, supplies and pins alike, and the nets rerouted
exec python3 flow/common/eco_compare.py $eco_dir/start.def $eco_dir/$design.def $eco_dir/rerouted.txt >@ stdout 2>@ stderr
