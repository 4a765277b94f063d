# Flat timing of the top and its partitions

# Inputs, by default the sign-off runs' own layouts and parasitics
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
proc fail {message} {
  puts "flat: $message"
  exit 1
}
set top_run [setting FLAT_TOP_RUN build/signoff/tarazed_eoc]
set partition_run [setting FLAT_PARTITION_RUN build/signoff/eoc_partition]
set mode [setting FLAT_MODE func]
# Extra setup uncertainty on every clock, as a shorter period would take
set setup_margin [setting FLAT_SETUP_MARGIN 0.0]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corners {slow fast}
puts "flat: mode $mode, top from $top_run, partitions from $partition_run"

# Refuse a mode, margin or file that the run cannot use
set sdc constraints/tarazed_eoc/$mode.sdc
if {![file exists $sdc]} {
  fail "no constraints for mode '$mode' ($sdc)"
}
if {![string is double -strict $setup_margin] || $setup_margin < 0} {
  fail "FLAT_SETUP_MARGIN must be a number of ns, 0 or more, not '$setup_margin'"
}
set inputs {}
foreach run [list $partition_run $top_run] {
  lappend inputs $run/layout/final.v
  foreach corner $corners {
    lappend inputs $run/parasitics/$cell_corner($corner).spef
  }
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "missing $input"
  }
}

# Read the cells at both corners
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_corner($corner).lib
}

# Link the top with the partitions' own netlists
read_verilog $partition_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design tarazed_eoc
set partitions [get_cells -filter "ref_name == eoc_partition" *]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions linked, 4 expected"
}
puts "flat: [llength $partitions] partitions linked"

# Annotate every level's wires, the partitions' at their instances
foreach corner $corners {
  read_spef -corner $corner $top_run/parasitics/$cell_corner($corner).spef
  foreach partition $partitions {
    read_spef -corner $corner -path [get_full_name $partition] $partition_run/parasitics/$cell_corner($corner).spef
  }
}

# Read the mode's constraints behind the built tree
# The port budgets count from the mean arrival at the registers, which here
# takes in the partitions' registers too.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Add the margin to the constraints' setup uncertainty of each clock
if {$setup_margin > 0} {
  foreach {clock uncertainty} {core_clk 0.26 axi_clk 0.52 ts_clk 0.75} {
    set_clock_uncertainty -setup [expr {$uncertainty + $setup_margin}] [get_clocks $clock]
  }
  puts "flat: setup uncertainty raised by $setup_margin ns"
}

# Report the worst setup and hold at each corner
set failed 0
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts "flat: $mode $corner $check: no path"
      incr failed
      continue
    }
    set slack [get_property $path slack]
    set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
    puts [format "flat: %s %s %s %.3f ns %s, %s to %s" $mode $corner $check $slack $verdict \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr failed
      report_checks -path_delay $delay -corner $corner -group_path_count 1 -format full_clock_expanded
    }
  }
}
if {$failed > 0} {
  fail "$failed of [expr {2 * [llength $corners]}] checks fail"
}
puts "flat: all checks pass"
