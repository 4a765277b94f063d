# Placement hook of the layout tool

# List the nearest setup paths by register, with logic, buffer and wire shares
file mkdir $::pnr_dir/reports
estimate_parasitics -placement
report_failing_paths -format tsv -slack_max 1.0 -max_count 40 -file $::pnr_dir/reports/6_place_paths.tsv

# Say where global routing will be tightest
if {![check_routability -report_file $::pnr_dir/reports/6_place_congestion.rpt]} {
  puts "place: global routing will overflow, see $::pnr_dir/reports/6_place_congestion.rpt"
}
