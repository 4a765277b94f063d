# Equivalence job for eqcheck

lassign $argv top clocks
set libraries [lrange $argv 2 end]

# Compare the netlist with the RTL reference, both one folder below
puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"

# Compare from any power-up state of the netlist, with scan held off
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \[[join $clocks {, }]\]"
puts "constants: {scan_en: 0, scan_mode: 0}"
puts "clock_gates: as_enables"

# Guide the search with the synthesis stages
puts "hints: \['in/hints'\]"
puts "threads: 4"
puts "budget_wall_s: 3600"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
