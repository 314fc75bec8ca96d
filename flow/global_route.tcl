source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 4_cts
set ::clock_tree_built 1
read_constraints
setup_layout_session
hold_scan_enable_tree
hold_trunks_to_layers

# GLOBAL ROUTE
# The reserved tracks are routing obstructions from the floorplan, which take
# their capacity out of every gcell.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file [file join $layout_dir 5_1_grt_congestion.rpt]

estimate_parasitics -global_routing
report_stage "5_1_grt before repair"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
leave_scan_input_hold
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -end_incremental -congestion_report_file [file join $layout_dir 5_1_grt_congestion.rpt]

estimate_parasitics -global_routing
report_clock_skew -clock clk -digits 1
report_clock_latency -clock clk -scenes slow -digits 1
report_clock_latency -clock clk -scenes fast -digits 1
report_stage "5_1_grt"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1 -scenes fast

write_guides [file join $layout_dir 5_1_grt.guide]
write_stage 5_1_grt
