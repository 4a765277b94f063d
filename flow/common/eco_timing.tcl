# ECO timing at one corner

set level $::env(ECO_LEVEL)
source flow/$level/settings.tcl
source flow/common/parasitics.tcl
set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "fast"}]
set db_file $::env(ECO_TIMING_DB)
set table_file $::env(ECO_TIMING_TABLE)
set pin_file [expr {[info exists ::env(ECO_TIMING_PINS)] ? $::env(ECO_TIMING_PINS) : ""}]
set endpoint_count 20

# Read the routed layout at this corner alone
read_kit_libraries $corner
if {$level eq "tarazed_eoc"} {
  read_liberty $partition_views/eoc_partition_$corner.lib
}
read_db $db_file

# Time it on its own wires, extracted from its DEF as sign-off extracts them
set spef [file rootname $table_file].spef
set extra_lefs [expr {$level eq "tarazed_eoc" ? "$partition_views/eoc_partition.lef" : ""}]
write_signoff_spef [file rootname $db_file].def $spef $corner $extra_lefs
read_spef $spef
set clock_tree_built 1
read_sdc $sdc_file

set table [open $table_file w]
puts $table "# ECO timing of $db_file at the $corner corner, written by flow/common/eco_timing.tcl"
puts $table "kind\tslack_ns\tpin"

# List the worst endpoints of each kind
# Ports are left out of the hold list, since a change can only rewire
# instance pins.
foreach {kind delay} {hold min setup max} {
  set listed 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$kind eq "hold" && [string first / $pin] < 0} {
      continue
    }
    set slack [get_property $path slack]
    puts $table [format "%s\t%.4f\t%s" $kind $slack $pin]
    if {$listed == 0} {
      puts [format "eco-timing: %s %s worst %.4f ns at %s" $corner $kind $slack $pin]
    }
    if {[incr listed] == $endpoint_count} {
      break
    }
  }
}

# Add the pins that an ECO named
if {$pin_file ne "" && [file exists $pin_file]} {
  set pins [open $pin_file]
  foreach name [split [string trim [read $pins]] \n] {
    set pin [get_pins $name]
    foreach {kind property} {pin_hold slack_min pin_setup slack_max} {
      set slack [get_property $pin $property]
      puts $table [format "%s\t%.4f\t%s" $kind $slack $name]
      puts [format "eco-timing: %s %s %s %.4f ns" $corner $kind $name $slack]
    }
  }
  close $pins
}
close $table
puts "eco-timing: $table_file"
