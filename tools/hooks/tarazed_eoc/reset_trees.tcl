# Reset trees for the layout tool's hooks

# Collect the nets of the reset trees, from each synchronizer through its buffers
proc reset_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set front {}
  foreach inst [$block getInsts] {
    # Skip the tie cells that hold the clear of the synchronized flops
    set output [$inst findITerm Q]
    if {[regexp {^u_[a-z_]*reset\.rst_n_out} [$inst getName]] && $output ne "NULL"} {
      lappend front [$output getNet]
    }
  }
  if {[llength $front] == 0} {
    error "reset trees: no reset synchronizer output found"
  }
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}
