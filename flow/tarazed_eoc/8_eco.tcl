# Top clock ECO on the routed layout

source flow/tarazed_eoc/settings.tcl
set clock_tree_built 1
load_stage_corners 8_route
set block [ord::get_db_block]

# Read the port registers' clock offsets from the skew check
# The check times the routed layout at the slow corner alone, as the
# project's own check of the port budgets does, and lists every register's
# distance from its clock's mean.
proc clock_offsets {def_file} {
  set status [catch {exec env SKEW_LEVEL=tarazed_eoc SKEW_CORNER=slow SKEW_DEF=$def_file SKEW_LIST=1 SKEW_SPEF_DIR=$::pnr_dir \
    openroad -exit -no_init scripts/clock_skew.tcl 2>@1} output]
  set offsets {}
  foreach line [split $output \n] {
    if {[regexp {^skew:   offset core_clk (\S+) (\S+) ([-+][0-9.]+)$} $line -> master name offset]} {
      dict set offsets $name [list $master $offset]
    } elseif {[regexp {^skew: (core_clk|FAIL|PASS) } $line]} {
      puts "eco: $line"
    }
  }
  if {[dict size $offsets] == 0} {
    error "eco: the skew check listed no port register of core_clk on $def_file"
  }
  return $offsets
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
  set text [sta::redirect_string_begin; report_arrival -scene slow -digits 6 $pin; sta::redirect_string_end]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [expr {($early + $late) / 2}]
}

# Delay the port registers that the routed tree clocks early
# The tree stage balances the port registers on estimated wires, and the
# routes moved frame_taken 0.39 ns before the port registers' mean, where it
# ended alone on a branch of the ungated tree. A flop more than 0.25 ns early,
# within 0.05 ns of the check's limit, gets delay cells beside its clock pin
# until the added delay, timed here on the same wires, brings it within
# 0.15 ns. Flops nearer the mean are left alone: each delay takes hold margin
# from the paths into the flop, and six frame data flops delayed by 0.1 ns
# each missed hold on their scan inputs by up to 0.43 ns.
set eco_limit 0.25
set eco_target 0.15
set inserted 0
set offsets [clock_offsets $pnr_dir/8_route.def]
dict for {name entry} $offsets {
  lassign $entry master offset
  if {$master eq "eoc_partition" || $offset >= -$eco_limit} {
    continue
  }
  set pin [get_pins $name/CLK]
  set box [[$block findInst $name] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set start [slow_arrival $pin]
  for {set added 0} {$added < 4} {incr added} {
    set short [expr {-$offset - ([slow_arrival $pin] - $start)}]
    if {$short <= $eco_target} {
      break
    }
    set cell [expr {$short > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name clock_eco -net_name clock_eco
    estimate_parasitics -placement
    incr inserted
  }
  puts [format "eco: %s %+.3f ns from the mean, %d delay cells add %.3f ns" $name $offset $added \
    [expr {[slow_arrival $pin] - $start}]]
}
puts "eco: $inserted delay cells inserted"

# Hang the port registers that the routed tree clocks late higher up their branch
# The tree stage delays early branches only. On the fitted wire values it
# left frame_taken alone at the foot of 16 buffers of the ungated tree,
# 0.62 ns after the mean. A flop later than the check's limit has its clock
# pin tried on the input net of each buffer above it, up to the first cell
# that is not a buffer, and keeps the net whose arrival here, its own new
# wire included, lies nearest the check's mean. Flops that pass stay: moving
# four frame data flops at +0.27 ns off their branch made the three left on
# it 0.48 ns late.
set late_limit 0.3
set moved 0
dict for {name entry} $offsets {
  lassign $entry master offset
  if {$master eq "eoc_partition" || $offset <= $late_limit} {
    continue
  }
  set pin [get_pins $name/CLK]
  set term [[$block findInst $name] findITerm CLK]
  set start [slow_arrival $pin]
  set target [expr {$start - $offset}]
  set original [$term getNet]
  set net $original
  set best $original
  set best_error [expr {abs($offset)}]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    $term disconnect
    $term connect $net
    estimate_parasitics -placement
    set error [expr {abs([slow_arrival $pin] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $term disconnect
  $term connect $best
  estimate_parasitics -placement
  incr moved

  # Take the wires off both nets, so that routing the edits wires them anew
  # The old net's wire still ends on the clock pin and shuts out the new one.
  foreach changed [lsort -unique [list $original $best]] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  puts [format "eco: %s %+.3f ns from the mean, clock pin moved to %s, %+.3f ns" $name $offset [$best getName] \
    [expr {[slow_arrival $pin] - $start}]]
}
puts "eco: $moved late clock pins moved"

# Place and route the edits
source_hook eco

# Fill the rows again
# The routing of the edits takes the fillers out to make room and leaves
# the rows bare, which broke the wells' and implants' spacing rules (NW.b,
# pSD.b) between cells all over the top.
global_connect
filler_placement $fill_cells

# Check the cells and the wires
check_placement
set drc_report $pnr_dir/reports/8_eco_drc.rpt
drt::check_drc -output_file $drc_report
if {[file size $drc_report] > 0} {
  error "eco: routing left violations, see $drc_report"
}
check_antennas -report_file $pnr_dir/reports/8_eco_antennas.rpt
save_stage 8_eco

# Report timing on sign-off's extraction, each corner on its own, and the port registers again
read_signoff_parasitics $pnr_dir/8_eco.def $pnr_dir/spef_8_eco $timing_corners $partition_views/eoc_partition.lef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
clock_offsets $pnr_dir/8_eco.def
