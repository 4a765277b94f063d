# Corner parasitics

# Extraction rules and the capacitance of each corner
# The rules hold a single nominal model. The slow and fast corners take
# 12% more and less capacitance, as sign-off's extraction does.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

# Extract the routed layout and write one corner's SPEF
# The corner's capacitance goes into the file's unit, so that every value
# stays as extracted.
proc write_corner_spef {spef corner} {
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
