# Placement hook of the layout tool

# List the nearest setup paths by register, with logic, buffer and wire shares
file mkdir $::pnr_dir/reports
estimate_parasitics -placement
report_failing_paths -format tsv -slack_max 2.0 -max_count 40 -file $::pnr_dir/reports/5_place_paths.tsv

# Say where global routing will be tightest
check_routability -report_file $::pnr_dir/reports/5_place_congestion.rpt
