source [file join [file dirname [info script]] closing.tcl]

# In shift mode both clocks are pulsed in phase, so the paths from hclk to clk
# registers have hold checks that the functional mode does not time. The
# scan_en tree is timed here too, since it is held by case analysis there.
read_corner_stage 4_2_repair
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
setup_layout_session
hold_scan_enable_tree
estimate_parasitics -placement
report_stage "4_cts shift mode before repair"

# hresetn is left out of this repair. Its paths into the core's reset
# synchronizers carry a 1.25 ns bound in functional mode that leaves about
# 30 ps above the input delay, and the shift-mode hold would need about 200 ps
# of delay on the same path. Sign-off still times it in both modes.
set_false_path -hold -from [get_ports hresetn]

# The hclk-to-clk paths launch on the short hclk tree and capture on the long
# clk tree, and routing moved that difference by more than the estimate, so
# their hold uncertainty is raised for this repair only.
set_clock_uncertainty -hold [expr {8 + $crossing_hold_margin}] -from [get_clocks hclk] -to [get_clocks clk]

leave_scan_input_hold
repair_design
repair_timing -hold -hold_margin $hold_margin
legalize

estimate_parasitics -placement
report_stage "4_cts shift mode"
report_checks -path_delay min -digits 1 -scenes slow

write_stage 4_cts
