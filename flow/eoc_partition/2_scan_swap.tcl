# Scan flops

source flow/eoc_partition/settings.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin, keeping its name and nets
# The scan data inputs stay open until the chains are stitched by location
# after the first global placement.
set flops {}
foreach inst [$block getInsts] {
  set twin [regsub {^sg13g2_(dfrbpq?_\d)$} [[$inst getMaster] getName] {sg13g2_s\1}]
  if {$twin ne [[$inst getMaster] getName]} {
    lappend flops $inst $twin
  }
}
foreach {inst twin} $flops {
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm D] ne "NULL"} {
    puts "scan: no twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan: [expr {[llength $flops] / 2}] flops swapped, $plain left without a twin"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

save_stage 2_scan_swap
