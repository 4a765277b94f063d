# Partition flow checks after placement

source flow/eoc_partition/settings.tcl
source flow/common/flow_checks.tcl
set ::flow_check_failures 0

# Load the placed partition
read_kit_libraries slow
read_db $::pnr_dir/5_place.odb
set_session_rc slow

# Spoil the loaded design on request, to see each check fail
set break_kind [expr {[info exists ::env(FLOW_CHECK_BREAK)] ? $::env(FLOW_CHECK_BREAK) : ""}]
set sdc_to_check $::sdc_file
switch -- $break_kind {
  "" {}
  sdc {
    set sdc_to_check tests/cases/flow_check_unmatched.sdc
  }
  endpoint {}
  macro {
    set bank [[ord::get_db_block] findInst u_bank1.u_macro]
    $bank setPlacementStatus PLACED
    $bank setLocation 4800 3780
    $bank setPlacementStatus FIRM
  }
  supply {
    set inst [lindex [[ord::get_db_block] getInsts] 100]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
  default {
    error "flow-check: unknown break $break_kind"
  }
}
if {$break_kind ne ""} {
  puts "flow-check: design spoiled on purpose ($break_kind)"
}

# Run the checks
check_constraint_matches $sdc_to_check
if {$break_kind eq "endpoint"} {
  unset_output_delay -clock core_clk [get_ports sort_valid]
}
check_endpoints
check_macros
check_supplies

if {$::flow_check_failures > 0} {
  puts "flow-check: $::flow_check_failures problems"
  exit 1
}
puts "flow-check: placed partition passes"
