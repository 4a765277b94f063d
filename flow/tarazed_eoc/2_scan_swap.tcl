# Scan flops

source flow/tarazed_eoc/settings.tcl
read_top_libraries
read_db $pnr_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Swap each flop for its scan twin, keeping its name and nets
# Only the top's own flops are in this netlist; the partitions bring their
# chains already stitched.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]

# Leave the reset synchronizers out of the chains
# Their outputs reset whole domains, so data shifted through them would
# clear the chains. Kept plain, they hold 1 while the tester keeps the reset
# pins released.
set reset_synchronizer {^u_[a-z_]*reset\.(stage|rst_n_out)(\\?\[[0-9]+\\?\])?(\$.*)?$}
set flops {}
set kept_plain {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_twin [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $reset_synchronizer [$inst getName]]} {
    lappend kept_plain [$inst getName]
  } else {
    lappend flops $inst
  }
}
puts "scan: [llength $kept_plain] reset synchronizer flops kept plain"
if {[llength $kept_plain] == 0} {
  error "scan: no reset synchronizer flop found"
}
set swapped 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"
      && [lsearch -exact $kept_plain [$inst getName]] < 0} {
    puts "scan: no twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain left without a twin"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

save_stage 2_scan_swap
