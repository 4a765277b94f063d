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

# Note each port flop's routed offset and its clock arrival here, so that
# the edits below are judged by what they change
set port_flops {}
dict for {name entry} $offsets {
  lassign $entry master offset
  if {$master ne "eoc_partition" && ![string match RM_IHPSG13_* $master]} {
    dict set port_flops $name [list [get_pins $name/CLK] $offset [slow_arrival [get_pins $name/CLK]]]
  }
}
set register_count [dict size $offsets]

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
# left frame_taken alone at the foot of 16 buffers of the ungated tree, 0.62
# ns after the mean, and the routes took a frame data branch, whose gate the
# tree stage had delayed by three delay cells, 0.26 to 0.31 ns after it. A
# flop later than the check's limit has its clock pin, or its delayed
# gate's, tried on the nets above it, nearest first, latest flop first. Each
# try is timed on the port flops, each at its routed offset plus the change
# timed here, its own new wire included, from the mean that moves with them.
# A try that takes the other port flops further over the target is refused
# (the late flops still to come are not counted); the first try that brings
# the flop within the target is kept, or else the one that brings it
# nearest. Each step further takes hold margin from the frame outputs: a
# frame data branch moved to 0.07 ns before the mean on the slow corner's
# estimate left frame_data[50] 0.006 ns of hold at the fast corner. Flops
# that pass stay: moving four frame data flops at +0.27 ns off their branch
# once made the three left on it 0.48 ns late, and four at +0.311 ns, hung
# each on the net nearest the mean, loaded their clock gate so that the
# three on the other leaf came 0.53 ns late. A buffer or delay cell left
# driving nothing goes.
set late_limit 0.3

# The port flops' offsets on the routed offsets plus the changes timed
# since the start, and the excess over the target at the worst of them
proc port_flop_offsets {} {
  set shifted {}
  set total 0.0
  dict for {name entry} $::port_flops {
    lassign $entry pin offset start
    set change [expr {[slow_arrival $pin] - $start}]
    dict set shifted $name [expr {$offset + $change}]
    set total [expr {$total + $change}]
  }
  set mean_shift [expr {$total / $::register_count}]
  dict for {name offset} $shifted {
    dict set shifted $name [expr {$offset - $mean_shift}]
  }
  return $shifted
}
proc worst_excess {shifted waiting} {
  set worst 0.0
  dict for {name offset} $shifted {
    if {[lsearch -exact $waiting $name] < 0} {
      set worst [expr {max($worst, abs($offset) - $::eco_target)}]
    }
  }
  return $worst
}

# The moves open to a late flop: its clock pin onto the input net of each
# buffer above it, up to the first cell that is not a buffer; and if that
# is a clock gate behind the tree stage's delay cells, the gate's clock pin
# onto the input net of each of those cells, which moves the whole branch
proc clock_moves {term} {
  set moves {}
  set net [$term getNet]
  set gate_step 0
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {!$gate_step && [regexp {^sg13g2_buf_} $master]} {
      set net [[$driver findITerm A] getNet]
      lappend moves [list $term $net]
    } elseif {!$gate_step && $master eq "sg13g2_slgcp_1"} {
      set gate_step 1
      set term [$driver findITerm CLK]
      set net [$term getNet]
    } elseif {$gate_step && [string match clock_delay* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      lappend moves [list $term $net]
    } else {
      break
    }
  }
  return $moves
}

# Remove the buffers and delay cells that a move left driving nothing
proc remove_idle {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set idle [[lindex [$net getITerms] 0] getInst]
    if {[$idle findITerm A] eq "NULL" || ![[lindex [$net getITerms] 0] isOutputSignal]} {
      break
    }
    set above [[$idle findITerm A] getNet]
    puts "eco: [$idle getName] drives nothing now and is removed"
    odb::dbInst_destroy $idle
    odb::dbNet_destroy $net
    if {[$above getWire] ne "NULL"} {
      odb::dbWire_destroy [$above getWire]
    }
    set net $above
  }
}

set moved 0
set late {}
foreach item [lsort -real -decreasing -index 1 [lmap {name entry} $port_flops {list $name [lindex $entry 1]}]] {
  if {[lindex $item 1] > $late_limit} {
    lappend late $item
  }
}
set waiting [lmap item $late {lindex $item 0}]
foreach item $late {
  lassign $item name offset
  set waiting [lrange $waiting 1 end]
  set shifted [port_flop_offsets]
  set before [dict get $shifted $name]
  if {$before <= $late_limit} {
    puts [format "eco: %s %+.3f ns from the mean, now %+.3f ns after the moves before it" $name $offset $before]
    continue
  }
  set others [concat $waiting [list $name]]
  set base_excess [worst_excess $shifted $others]
  set best ""
  set best_error [expr {abs($before)}]
  foreach move [clock_moves [[$block findInst $name] findITerm CLK]] {
    lassign $move term net
    set original [$term getNet]
    $term disconnect
    $term connect $net
    estimate_parasitics -placement
    set shifted [port_flop_offsets]
    set excess [worst_excess $shifted $others]
    set error [expr {abs([dict get $shifted $name])}]
    $term disconnect
    $term connect $original
    if {$excess > $base_excess + 0.001 || $error >= $best_error} {
      continue
    }
    set best $move
    set best_error $error
    if {$error <= $eco_target} {
      break
    }
  }
  if {$best eq ""} {
    estimate_parasitics -placement
    puts [format "eco: %s %+.3f ns from the mean, left on its net: no move brings the port flops nearer" $name $offset]
    continue
  }
  lassign $best term net
  set original [$term getNet]
  $term disconnect
  $term connect $net
  incr moved

  # Take the wires off both nets, so that routing the edits wires them anew
  # The old net's wire still ends on the clock pin and shuts out the new one.
  foreach changed [lsort -unique [list $original $net]] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  remove_idle $original
  estimate_parasitics -placement
  set shifted [port_flop_offsets]
  puts [format "eco: %s %+.3f ns from the mean, clock pin of %s moved to %s, now %+.3f ns; the other port flops %.3f ns over %.2f ns" \
    $name $offset [[$term getInst] getName] [$net getName] [dict get $shifted $name] [worst_excess $shifted $others] $eco_target]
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
