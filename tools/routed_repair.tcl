# laypnr: hold (and any setup miss) repaired on extracted parasitics; the new and
# moved cells are routed and the design extracted again, and a round that loses
# is undone. Runs inside flow/routed_repair.tcl, whose variables it reads.
# -hold_missed_only pads only the ends under the margin: without it, on release
# 1.6's product, the repair cured 111 missing ends with 1,270 cells, padding
# about 1,100 scan inputs that met the margin already; with it, 127 cells.
repair_routed_timing -rounds 3 -hold_margin $::routed_hold_margin -setup_margin 0 \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args $::route_options
