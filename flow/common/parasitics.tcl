# Corner parasitics

# Extraction rules and the capacitance of each corner
# The rules hold a single nominal model. The slow and fast corners take
# 12% more and less capacitance, as sign-off's extraction does.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

# Give every cut layer the via resistance of the kit's technology LEF
# The platform's RC settings, which the layout stages source, leave Via1 to
# Via4 at 2 ohm in the database, a tenth of the LEF's 20 ohm. The extraction
# rules hold no via resistance, so the database's value would go into the
# SPEF. Sign-off's extraction takes the LEF's values.
proc set_kit_via_resistance {} {
  set file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set lines [split [read $file] \n]
  close $file
  set tech [[ord::get_db] getTech]
  set layer ""
  set resistances {}
  foreach line $lines {
    regsub {#.*} $line {} line
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne ""} {
      regexp {^\s+TYPE\s+(\S+)} $line -> type
      if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
          error "parasitics: the database has no layer $layer"
        }
        $cut setResistance $ohms
        lappend resistances "$layer $ohms"
      }
    }
  }
  if {[llength $resistances] == 0} {
    error "parasitics: no via resistance in $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef"
  }
  puts "parasitics: via resistance from the technology LEF, in ohm: [join $resistances {, }]"
}

# Extract the routed layout and write one corner's SPEF
# The corner's capacitance goes into the file's unit, so that every value
# stays as extracted.
proc write_corner_spef {spef corner} {
  set_kit_via_resistance
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef.raw

  set raw [open $spef.raw]
  set out [open $spef w]
  set found 0
  while {[gets $raw line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      lassign $line keyword value unit
      puts $out "*C_UNIT [format %g [expr {$value * $::capacitance_scale($corner)}]] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  fcopy $raw $out
  close $raw
  close $out
  file delete $spef.raw
  if {!$found} {
    error "parasitics: $spef has no *C_UNIT line"
  }
  puts "parasitics: $spef, capacitance x $::capacitance_scale($corner)"
}
