# Netlist of a placed or routed DEF

source flow/common/kit.tcl

# Read the kit and, at the top, the partition's abstract
read_kit_lefs
if {[info exists ::env(NETLIST_LEF)]} {
  foreach lef $::env(NETLIST_LEF) {
    read_lef $lef
  }
}
read_def $::env(NETLIST_DEF)

# Leave out fill and decap cells, which have no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_DEF) written as $::env(NETLIST_OUT)"
