source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 7_2_eco_route
set ::clock_tree_built 1
read_constraints
setup_layout_session

# The change used spare cells in place, so the fill of the start stays as it is.
check_supplies
tee -quiet -variable placement_log check_placement
if {[regexp -line {^\[ERROR} $placement_log]} {
    puts $placement_log
    fail "placement is not legal"
}

write_stage 7_final
write_verilog [file join $layout_dir 7_final.v]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_clock_skew -clock clk -digits 1
report_clock_skew -clock hclk -digits 1
report_stage "7_final"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
