# Corner parasitics

# Extraction rules and the capacitance of each corner
# The rules hold a single nominal model. The slow and fast corners take
# 12% more and less capacitance, as sign-off's extraction does.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

# Give every cut layer the via resistance of the kit's technology LEF
# The extraction rules hold no via resistance, so the database's value goes
# into the SPEF. The platform's RC settings leave Via1 to Via4 there at 2 ohm,
# a tenth of the LEF's 20 ohm, and sign-off's extraction takes the LEF's.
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

# Copy a SPEF with a corner's capacitance in its unit
# Every value stays as extracted, as in sign-off's corner files.
proc scale_spef {raw_spef spef corner} {
  set raw [open $raw_spef]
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
  if {!$found} {
    error "parasitics: $raw_spef has no *C_UNIT line"
  }
  puts "parasitics: $spef, capacitance x $::capacitance_scale($corner)"
}

# Extract the routed layout as sign-off does
proc extract_as_signoff {raw_spef} {
  set_kit_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $raw_spef
}

# Extract the routed layout and write one corner's SPEF
proc write_corner_spef {spef corner} {
  extract_as_signoff $spef.raw
  scale_spef $spef.raw $spef $corner
  file delete $spef.raw
}

# Write one corner's SPEF of a routed DEF, extracted as sign-off extracts it
# The views and the hand-off files take it, so that they hold the wires
# that sign-off times.
proc write_signoff_spef {def_file spef corner {extra_lefs {}}} {
  set dir [file rootname $spef]_extraction
  exec env EXTRACT_DEF=$def_file EXTRACT_DIR=$dir EXTRACT_CORNERS=$corner EXTRACT_LEFS=$extra_lefs \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/extract_corners.tcl >& $dir.log
  file rename -force $dir/$corner.spef $spef
  file delete -force $dir $dir.log
  puts "parasitics: $spef, sign-off's extraction of $def_file at the $corner corner"
}

# Time each loaded corner on sign-off's extraction of a routed DEF
# The layout tool's own extraction reads more capacitance than sign-off's on
# the same wires, so OpenROAD extracts the saved DEF in a session of its own,
# and the corners' files are read back here.
proc read_signoff_parasitics {def_file dir corners {extra_lefs {}}} {
  exec env EXTRACT_DEF=$def_file EXTRACT_DIR=$dir EXTRACT_CORNERS=$corners EXTRACT_LEFS=$extra_lefs \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/extract_corners.tcl >& $dir.log
  foreach corner $corners {
    read_spef -corner $corner $dir/$corner.spef
  }
  puts "parasitics: [join $corners { and }] corners on sign-off's extraction of $def_file, log in $dir.log"

  # Read the constraints again, since the port budgets count from the
  # clocks' mean arrival on the wires at hand, as at sign-off
  read_sdc $::sdc_file
}

# Report the worst setup and hold slack of each corner
proc report_corner_slacks {corners} {
  foreach corner $corners {
    foreach {side name} {max setup min hold} {
      set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        get_property $path slack
      }]
      puts [format "corner slack: %s %s %.3f" $corner $name [tcl::mathfunc::min {*}$slacks]]
    }
  }
}

# Write the kit's extraction rules with one corner's capacitance
# Layout commands that extract inside their own loop hand one result to every
# corner. With these rules that result is the corner's, as if read from its
# SPEF. Each row of a table holds distance, coupling, ground capacitance and
# resistance, and the two capacitance columns are scaled.
proc corner_rules_file {corner dir} {
  file mkdir $dir
  set rules $dir/rules_$corner.rules
  set in [open $::extraction_rules]
  set out [open $rules w]
  set in_table 0
  set rows 0
  while {[gets $in line] >= 0} {
    if {[string match {DIST count*} $line]} {
      set in_table 1
    } elseif {[string match {END DIST*} $line]} {
      set in_table 0
    } elseif {$in_table && [llength $line] == 4} {
      lassign $line distance coupling ground resistance
      set scale $::capacitance_scale($corner)
      set line "$distance [format %g [expr {$coupling * $scale}]] [format %g [expr {$ground * $scale}]] $resistance"
      incr rows
    }
    puts $out $line
  }
  close $in
  close $out
  if {$rows == 0} {
    error "parasitics: no capacitance table in $::extraction_rules"
  }
  puts "parasitics: $rules, $rows rows with capacitance x $::capacitance_scale($corner)"
  return $rules
}

# Give each timing corner of the session its own fitted wire values
proc set_corner_rc {corners} {
  source flow/common/wire_rc.tcl
  foreach corner $corners {
    wire_rc_$corner -corner $corner
  }
  set_kit_via_resistance
}

# Give a session that times one corner alone that corner's wire values
proc set_session_rc {corner} {
  source flow/common/wire_rc.tcl
  wire_rc_$corner
  set_kit_via_resistance
}
