# ECO check hook of the layout tool

# Check the wiring for opens and dead ends by metal alone
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "eco: check_wiring found $wiring_faults faults"
}
