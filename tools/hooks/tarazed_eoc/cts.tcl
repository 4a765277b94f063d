# Clock tree hook of the layout tool

source [file join [file dirname [info script]] reset_trees.tcl]

# Buffer the wires that setup repair stretched
# Its cell moves follow late functional paths, on which the scan inputs are
# not timed. It drew u_rx0.count[2] 1.5 mm from the flop before it in its
# chain, and that scan wire reached 316 fF at sign-off against 300 fF. The
# load margin is the routed repair's, since sign-off reads 12% more
# capacitance. Slew is left to the routed repair: with its margin here too,
# 120 more buffers went in ahead of global routing, and the merge rows
# overflowed. The reset trees are kept out, as there. Left in, they once got
# 40 buffers in a row on the released core reset, 1.07 ns past recovery.
set reset_nets [get_nets [reset_tree_nets]]
set_dont_touch $reset_nets
repair_design -cap_margin 15
unset_dont_touch $reset_nets
detailed_placement
check_placement

# List the nearest setup paths by register, with logic, buffer, wire and skew shares
file mkdir $::pnr_dir/reports
report_failing_paths -format tsv -slack_max 1.0 -max_count 40 -file $::pnr_dir/reports/7_cts_paths.tsv
