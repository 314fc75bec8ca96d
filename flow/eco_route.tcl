source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 7_1_eco
set ::clock_tree_built 1
read_constraints
setup_layout_session
hold_trunks_to_layers

# DETAILED ROUTE
# Wires of the start are loaded as they are; only the nets without wire, those
# that the change touched, are routed, and neighbours move only where they must
# give way.
set drc_report [file join $layout_dir 7_2_eco_route_drc.rpt]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set antenna_violations [check_antennas -report_file [file join $layout_dir 7_2_eco_route_antenna.rpt]]
puts "antenna: $antenna_violations violations"
if {![string is integer -strict $antenna_violations] || $antenna_violations > 0} {
    fail "$antenna_violations antenna violations"
}

tee -variable check_log [list detailed_route -check_only -output_drc $drc_report -verbose 1]
if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
    fail "the router's check gave no count of violations"
}
puts "router: $violations violations"
if {$violations > 0} {
    write_db [file join $layout_dir 7_2_eco_route_unclean.odb]
    fail "$violations routing violations, see $drc_report"
}
write_stage 7_2_eco_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage "7_2_eco_route"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1 -scenes fast
set eco_cells {}
set cells_file [open [file join $layout_dir 7_1_eco_cells.txt]]
while {[gets $cells_file line] >= 0} {
    lappend eco_cells [lindex $line 1]
}
close $cells_file
set eco_pins [get_pins -of_objects [get_cells $eco_cells]]
report_checks -path_delay max -digits 1 -through $eco_pins -group_path_count 3
report_checks -path_delay min -digits 1 -scenes fast -through $eco_pins -group_path_count 3
