# Routing hook of the layout tool

source [file join [file dirname [info script]] reset_trees.tcl]

# Repair timing and limits on extracted wires, and route the changes
# The repair extracts inside its own rounds and hands one result to both
# corners, with no scale for either. Hold is therefore repaired on rules
# with the fast corner's capacitance, and then setup and the limits on rules
# with the slow corner's, so that each reads its corner as sign-off does.
# The setup pass comes last because the delay cells of hold repair before
# the memories' write pins once drove them at up to 1.46 ns of slew. The
# extraction of this tool still reads about 3% more wire capacitance than
# sign-off's on the same wires, and a setup margin of 0.15 ns and limit
# margins of 5% stay in hand for it and the fill to come. On its own price
# of area the setup pass stopped at -0.10 ns in this tool's reading, on the
# late launch branch of u_rx3. With area priced lower and every gain taken
# it reached -0.06 ns, which sign-off reads as +0.01 ns. Hold from the scan
# inputs is timed as shift does, as at global routing.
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
set fast_rules [corner_rules_file fast $::pnr_dir]
set slow_rules [corner_rules_file slow $::pnr_dir]
set_sram_hold_margin
repair_routed_timing -setup_margin 0 -hold_margin 0.05 -skip_design \
  -extract_args [list -ext_model_file $fast_rules -exact]
unset_sram_hold_margin
set_opt_config -area_per_period 30
repair_routed_timing -setup_margin 0.15 -skip_hold -all_gains -more_rounds \
  -extract_args [list -ext_model_file $slow_rules -exact] \
  -design_args [list -cap_margin 5 -slew_margin 5]
set_case_analysis 0 $scan_enable
unset_dont_touch $reset_nets
read_constraints

# Check the wiring for opens and dead ends by metal alone
check_wiring
