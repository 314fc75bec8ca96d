source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 7_2_eco_route
set ::clock_tree_built 1
read_constraints
setup_layout_session

# FILL
# Each filler of the start whose sites stay free comes back under its own name
# and in its own place. The gaps that are left, where cells were added or
# removed, get new fillers.
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[string match ${eco_prefix}* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped 0
set filler_list [open [file join $layout_dir 7_1_eco_fillers.txt]]
while {[gets $filler_list line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left box_right
            if {$x < $box_right && $right > $left} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $filler_list
puts "fill: $restored fillers of the start restored, $dropped under new cells"
filler_placement -prefix ${eco_prefix}FILLER_ $filler_masters
connect_supplies
check_supplies

tee -quiet -variable placement_log check_placement
if {[regexp -line {^\[ERROR} $placement_log]} {
    puts $placement_log
    fail "placement is not legal after fill"
}

write_stage 7_final
write_verilog [file join $layout_dir 7_final.v]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_clock_skew -clock clk -digits 1
report_clock_skew -clock hclk -digits 1
report_stage "7_final"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
