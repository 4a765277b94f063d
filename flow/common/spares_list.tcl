# Spare cells for hand-off

source flow/common/kit.tcl
source flow/common/handoff.tcl

set level $::env(HANDOFF_LEVEL)
set def_file $::env(HANDOFF_DEF)

# Read the routed layout
read_kit_lefs
if {$level eq "tarazed_eoc"} {
  read_lef $::env(PARTITION_VIEWS)/eoc_partition.lef
}
read_def $def_file
set block [ord::get_db_block]

# Tell whether a tie cell drives a net
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# List every spare cell with its place and its pins' nets
# A spare is free while a tie cell holds every data input and no output
# is connected. Clock pins are left out, since spare flops sit on the tree.
set rows {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match sg13g2_tie* [$master getName]]} {
    lappend rows [list $name [$master getName] \
      [format %.2f [ord::dbu_to_microns [$box xMin]]] [format %.2f [ord::dbu_to_microns [$box yMin]]] [$inst getOrient] tie]
    continue
  }
  set free 1
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] eq "CLK"} continue
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set free 0
      }
    } elseif {![tied $net]} {
      set free 0
    }
  }
  lappend rows [list $name [$master getName] \
    [format %.2f [ord::dbu_to_microns [$box xMin]]] [format %.2f [ord::dbu_to_microns [$box yMin]]] \
    [$inst getOrient] [expr {$free ? "free" : "used"}]]
}
if {[llength $rows] == 0} {
  error "spares: no spare_* cell in $def_file"
}

# Write the table, by name
set file [open $handoff_dir/${level}_spares.tsv w]
puts $file "instance\tcell\tx_um\ty_um\torient\tstate"
foreach row [lsort -index 0 -dictionary $rows] {
  puts $file [join $row \t]
}
close $file
puts "handoff: $handoff_dir/${level}_spares.tsv, [llength $rows] spare cells"
