source [file join [file dirname [info script]] closing.tcl]

# Port budgets count from the mean arrival of the tree, so the constraints are
# read afresh in a session of their own once the tree stands.
read_corner_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
setup_layout_session
hold_scan_enable_tree
estimate_parasitics -placement

# TREE
report_clock_skew -clock clk -digits 1
report_clock_skew -clock hclk -digits 1
report_clock_latency -clock clk -scenes slow -digits 1
report_clock_latency -clock hclk -scenes slow -digits 1
report_stage "4_2_repair before repair"

# PORT BUFFERS
# Every switching port gets a buffer of its own, so no port drives logic or a
# register pin directly.
buffer_ports
legalize

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
leave_scan_input_hold
repair_timing -hold -hold_margin $hold_margin
legalize

estimate_parasitics -placement
report_clock_skew -clock clk -digits 1
report_clock_latency -clock clk -scenes slow -digits 1
report_stage "4_2_repair"
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -scenes fast

write_stage 4_2_repair
