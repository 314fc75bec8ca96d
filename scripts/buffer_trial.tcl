# TIMING-REPAIR BUFFER TRIAL
# On a final database, takes out the timing-repair buffers (BUF masters among the
# cells named rebuffer*; their inverter pairs stay), then repairs limits and setup
# as the flow does after the clock tree, on the placement estimate, and counts what
# the repairs put back. The database is not written. Environment: BT_DB.
source [file join [file dirname [info script]] .. flow closing.tcl]

read_corner_libraries
read_db $::env(BT_DB)
set ::clock_tree_built 1
read_constraints
setup_layout_session
estimate_parasitics -placement

proc count_cells {} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr count
        }
    }
    return $count
}

proc limit_violations {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all -line {VIOLATED} $text]
}

puts "trial: before, [count_cells] core cells"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "trial: limit violations before: [limit_violations]"

set names {}
foreach inst [[block] getInsts] {
    if {[string match rebuffer* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    fail "no timing-repair buffers"
}
puts "trial: removing [llength $names] timing-repair buffers"
remove_buffers {*}[get_cells $names]
estimate_parasitics -placement
set after_removal [count_cells]
puts "trial: after removal, $after_removal core cells"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "trial: limit violations after removal: [limit_violations]"

repair_design
estimate_parasitics -placement
set after_design [count_cells]
puts "trial: repair_design added [expr {$after_design - $after_removal}] cells"
puts "trial: limit violations after repair_design: [limit_violations]"
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
set after_setup [count_cells]
puts "trial: setup repair added [expr {$after_setup - $after_design}] cells"
report_worst_slack -max -digits 1
report_tns -max -digits 1
