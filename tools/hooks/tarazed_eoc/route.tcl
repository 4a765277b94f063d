# Routing hook of the layout tool

source [file join [file dirname [info script]] reset_trees.tcl]

# Repair timing and limits on extracted wires, and route the changes
# Sign-off times the slow corner with 12% more wire capacitance than this
# extraction. That put the merge's pop loop 0.33 ns behind, and two nets
# that met the 300 fF limit here reached 317 fF, so setup is repaired with
# 0.35 ns in hand and the limits of load and slew with 15%. The delay cells
# that hold repair put before the memories' write pins drove them at up to
# 1.46 ns of slew, and the repair of limits here buffers them. Hold from the
# scan inputs is timed as shift does, as at global routing.
# The reset trees are kept out of the repair. It buffers nets ahead of reset
# pins against their neighbours' switching, which no limit asks for, and in
# the released core reset it put 25 buffers in a row, so that the FIFO's
# registers missed recovery by 0.32 ns at sign-off.
set reset_nets [get_nets [reset_tree_nets]]
puts "route: [llength $reset_nets] reset tree nets kept from the routed repair"
set_dont_touch $reset_nets
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
repair_routed_timing -setup_margin 0.35 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -cap_margin 15 -slew_margin 15]
set_case_analysis 0 $scan_enable
unset_dont_touch $reset_nets
read_constraints

# Check the wiring for opens and dead ends by metal alone
check_wiring
