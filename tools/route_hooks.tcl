# Repair after detailed routing
# The layout tool repairs setup and hold on the routed wires in place, with
# its own extraction, and reroutes only what it changed.
proc repair_routed {margin extract_args} {
  repair_routed_timing -setup_margin $margin -hold_margin $margin -all_gains -extract_args $extract_args
}
