source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 5_5_hold_shift
set ::clock_tree_built 1
read_constraints
setup_layout_session

# FILL
# Taps stay, and fillers take every free site, the padding sites too.
filler_placement $filler_masters
connect_supplies
check_supplies

# Row sites against the cells on them, row by row height
set row_width [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [$box dx]
}
set covered [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    dict incr covered [$cell yMin] [$cell dx]
}
set gaps 0
dict for {y width} $row_width {
    set used [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
    if {$used != $width} {
        incr gaps
        if {$gaps <= 10} {
            puts "row at [microns $y] um is not filled: [microns $used] of [microns $width] um"
        }
    }
}
if {$gaps > 0} {
    fail "$gaps rows are not filled"
}
puts "fill: every row is filled"

tee -quiet -variable placement_log check_placement
if {[regexp -line {^\[ERROR} $placement_log]} {
    puts $placement_log
    fail "placement is not legal after fill"
}

write_stage 6_final
write_verilog [file join $layout_dir 6_final.v]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_clock_skew -clock clk -digits 1
report_clock_skew -clock hclk -digits 1
report_clock_latency -clock clk -scenes slow -digits 1
report_clock_latency -clock clk -scenes fast -digits 1
report_stage "6_final"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
