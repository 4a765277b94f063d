# Partition memories and pins

source flow/eoc_partition/settings.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# Place the two banks flush with the south corners of the core
# Mirrored about x (MX), their pins on the bottom edge face north to the
# logic, and the space between them is the gap for the south pins.
set banks [instances_of $sram_master]
if {[llength $banks] != 2} {
  error "macros: expected two $sram_master, found [llength $banks]"
}
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_x [list $core_left [expr {$core_right - $bank_width}]]
foreach bank $banks x $bank_x {
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation MX -exact
  $bank setPlacementStatus FIRM
  # Record the keep-out on the instance, where the DEF shows it
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBox_create $bank $halo $halo $halo $halo
  puts [format "macros: %s at (%.2f, %.2f) MX" [$bank getName] $x $core_bottom]
}
set gap_left [expr {[lindex $bank_x 0] + $bank_width}]
set gap_right [lindex $bank_x 1]
puts [format "macros: south gap from %.2f to %.2f um" $gap_left $gap_right]

# Cut rows around the banks, keeping the halo free of cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the column pins in column order on the north edge
# Double column i owns its 32 data bits, valid, token and 14 drop bits, in
# that order from the west, three tracks apart and centred on the column.
# Each pin is moved half its length onto the die, and the pin placer would
# report every one of these moves (PPL-0070).
suppress_message PPL 70
set north_track 0.48
set north_pitch [expr {3 * $north_track}]
set placed 0
for {set column 0} {$column < 16} {incr column} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "col_data\[[expr {32 * $column + $bit}]\]"
  }
  lappend names "col_valid\[$column\]" "col_token\[$column\]"
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend names "ts_drop\[[expr {14 * $column + $bit}]\]"
  }
  set centre [expr {$column_pitch * $column + $column_offset + $column_pitch / 2}]
  set x [expr {$centre - ([llength $names] - 1) * $north_pitch / 2}]
  foreach name $names {
    set track [expr {round($x / $north_track)}]
    place_pin -pin_name $name -layer $north_pin_layer -location [list [expr {$track * $north_track}] $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
    incr placed
  }
}
puts "pins: $placed column pins on the north edge"

# Place the clock pin at the centre of the south gap
set gap_centre [expr {round(($gap_left + $gap_right) / 2 / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer Metal4 -location [list $gap_centre 0] -force_to_die_boundary

# Place the other south pins in the gap, clear of the banks' halos
set south_ports {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] eq "SIGNAL"} {
    lappend south_ports [$term getName]
  }
}
set south_left [expr {$gap_left + $macro_halo}]
set south_right [expr {$gap_right - $macro_halo}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_left-$south_right
place_pins -hor_layers Metal3 -ver_layers $south_pin_layers -min_distance 2 -min_distance_in_tracks
puts "pins: [llength $south_ports] pins in the south gap"

# Check that every port is placed
set loose 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] eq "SIGNAL"} {
    puts "pins: [$term getName] is not placed"
    incr loose
  }
}
if {$loose > 0} {
  error "pins: $loose ports are not placed"
}

save_stage 3_macros_pins
