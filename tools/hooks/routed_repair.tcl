# ----------------------------------------------------------------------
# routed_repair.tcl    Layout tool's repair on extracted parasitics
# ----------------------------------------------------------------------

# The layout tool repairs a routed design in rounds: it extracts, repairs,
# routes the changed nets, extracts again and undoes a round that loses.
# OpenROAD has no single command for this, so the ECO stage calls it
# through this hook.
proc routed_repair {setup_margin hold_margin extract_options route_options} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args $extract_options -route_args $route_options
}
