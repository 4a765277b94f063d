# Wire lengths that the estimates measure on a routed stage

source flow/common/kit.tcl

set odb_file $::env(LENGTHS_ODB)
set out_dir $::env(LENGTHS_DIR)
set layers $::env(LENGTHS_LAYERS)
set extra_libs [expr {[info exists ::env(LENGTHS_LIBS)] ? $::env(LENGTHS_LIBS) : ""}]
file mkdir $out_dir

read_kit_libraries slow
foreach lib $extra_libs {
  read_liberty $lib
}
read_db $odb_file

# Write one SPEF a layer, with 1 pF per um on that layer alone
# Each net's capacitance in the file is then its global route's length on
# the layer, in um.
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  set_layer_rc -via $via -resistance 0
}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $out_dir/global_$layer.spef
  puts "lengths: $out_dir/global_$layer.spef"
}

# Write the placement estimate's lengths, signal and clock wires alike
set_wire_rc -signal -resistance 0 -capacitance 1.0
set_wire_rc -clock -resistance 0 -capacitance 1.0
estimate_parasitics -placement -spef_file $out_dir/placement.spef
puts "lengths: $out_dir/placement.spef"
