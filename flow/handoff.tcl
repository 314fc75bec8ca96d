source [file join [file dirname [info script]] common.tcl]

# The views for chip integration, from the final database, one session for
# each part (HANDOFF_PART): the abstract, netlist, parasitics and functional
# constraints together, the shift constraints, and each corner's timing model
# alone, because with several corners loaded the fast model takes the slow
# corner's clock-to-output and would hide hold misses at the top.
set handoff_dir $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
file mkdir $handoff_dir

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
set corner [expr {[string match lib_* $part] ? [string range $part 4 end] : "slow"}]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]
read_db [file join $layout_dir $final_stage.odb]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $layer_rc_m8
set_layer_rc -layer M9 -resistance $layer_rc_m9
set ::clock_tree_built 1

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
# The constraints are written back by the timer, with every port delay
# resolved to a number.
if {$part eq "views"} {
    write_abstract_lef [file join $handoff_dir ${design}_drawn.lef]
    write_verilog [file join $handoff_dir $design.v]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef [file join $handoff_dir $design.spef]
    read_sdc $func_sdc
    write_sdc -digits 4 [file join $handoff_dir ${design}_func.sdc]
    exit
}
if {$part eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
    write_sdc -digits 4 [file join $handoff_dir ${design}_shift.sdc]
    exit
}

# TIMING MODEL
# The SDC is the functional one without its driving cell, which the model
# would otherwise count into every arc from the clock port. The derates are
# taken off, because the model carries them into its setup arcs but not into
# its clock-to-output and clock-tree arcs; the chip applies its own.
read_sdc $::env(MODEL_SDC)
unset_timing_derate
read_spef [file join $handoff_dir $design.spef]
write_timing_model -library_name ${design}_$corner [file join $handoff_dir ${design}_$corner.lib]
