source [file join [file dirname [info script]] closing.tcl]

# HOLD ON EXTRACTED WIRES
# The last hold repair, on the routed design, one mode a stage: the cells that it
# adds are placed and routed, and the design is extracted again, by the router's
# own command in the hook. The setup repair of the same command acts only where
# the extracted design misses setup.
set mode     $::env(ROUTED_REPAIR_MODE)
set previous $::env(ROUTED_REPAIR_FROM)
set stage    $::env(ROUTED_REPAIR_STAGE)

read_corner_stage $previous
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_constraints $::env(SHIFT_SDC)
    # As before routing: the shift-mode hold of hresetn into the core's reset
    # synchronizers would need about 200 ps on a path that the functional mode
    # bounds. Sign-off times it in both modes.
    set_false_path -hold -from [get_ports hresetn]
} else {
    read_constraints
}
setup_layout_session
hold_trunks_to_layers
hold_scan_enable_tree

set extraction_rules $platform_dir/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -droute_end_iter $detail_route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage "$stage $mode mode before repair"

if {![info exists ::env(ROUTED_REPAIR_HOOK)] || ![file exists $::env(ROUTED_REPAIR_HOOK)]} {
    fail "no hook for the repair on extracted wires (ROUTED_REPAIR_HOOK)"
}
source $::env(ROUTED_REPAIR_HOOK)

# The router runs once more on the repaired design before it is written, since
# extraction drops the router's patches.
set drc_report [file join $layout_dir ${stage}_drc.rpt]
detailed_route -output_drc $drc_report {*}$route_options -verbose 1
set antenna_violations [check_antennas -report_file [file join $layout_dir ${stage}_antenna.rpt]]
if {![string is integer -strict $antenna_violations] || $antenna_violations > 0} {
    fail "$antenna_violations antenna violations"
}
tee -variable check_log [list detailed_route -check_only -output_drc $drc_report -verbose 1]
if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
    fail "the router's check gave no count of violations"
}
puts "router: $violations violations"
if {$violations > 0} {
    fail "$violations routing violations, see $drc_report"
}
write_stage $stage

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_clock_skew -clock clk -digits 1
report_stage "$stage $mode mode"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1 -scenes fast
