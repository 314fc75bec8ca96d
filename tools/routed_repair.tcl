# laypnr: hold (and any setup miss) repaired on extracted parasitics; the new and
# moved cells are routed and the design extracted again, and a round that loses
# is undone. Runs inside flow/routed_repair.tcl, whose variables it reads.
repair_routed_timing -rounds 3 -hold_margin $::routed_hold_margin -setup_margin 0 \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args $::route_options
