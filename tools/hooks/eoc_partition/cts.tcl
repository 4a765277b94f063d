# Clock tree hook of the layout tool

# List the nearest setup paths by register, with logic, buffer, wire and skew shares
file mkdir $::pnr_dir/reports
report_failing_paths -format tsv -slack_max 1.0 -max_count 40 -file $::pnr_dir/reports/7_cts_paths.tsv
