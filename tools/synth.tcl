# Words: top T out DIR libraries {..} lefs {..} threads N sdc FILE sdc_dir DIR defines {..} includes {..} files {..}
set option [dict merge {threads 4 defines {} includes {} sdc_dir /opt/signoff} $argv]
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out

# LIBRARIES
# Slow corner, with LVT first so that it gives the units, and the SRAM view last.
foreach library [dict get $option libraries] {
    read_liberty $library
}
foreach lef [dict get $option lefs] {
    read_lef $lef
}

# CELL CHOICE
# Weak cells are barred as in the kit's flow, to leave routing room.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop must have a scan twin for the swap after the floorplan, and none of those
# has a reset or a Q output. Latches, clock gates and the asynchronous flop appear only
# where the RTL instantiates them.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* ICG*}

# REGISTERS
# Registers keep their names, polarity and number, so that the sign-off check against
# the RTL and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}
set_design_rules -same_polarity

set_thread_count [dict get $option threads]

# DESIGN
set words {}
foreach define [dict get $option defines] {
    lappend words -define $define
}
foreach folder [dict get $option includes] {
    lappend words -include $folder
}
read_rtl -top $top {*}$words [dict get $option files]
link_design $top

read_sdc -read_dir [dict get $option sdc_dir] [dict get $option sdc]

# Cells placed by the RTL (clock gates, synchronizer and reset flops, SRAMs) stay as
# written, even where an enable is constant.
set placed [get_cells -hierarchical -filter "defined(liberty_cell)"]
set_dont_touch $placed
puts "kept [llength $placed] cells placed by the RTL"

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt
write_register_record $out/registers.tsv

# SUMMARY
# Standard cells by threshold voltage, the SRAMs apart, and the worst slack of each
# group of paths by ideal clocks and wires by fan-out.
set count [dict create LVT 0 RVT 0 SLVT 0 other 0]
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        fakeram7_256x32 { incr macros }
        *_ASAP7_75t_L   { dict incr count LVT }
        *_ASAP7_75t_R   { dict incr count RVT }
        *_ASAP7_75t_SL  { dict incr count SLVT }
        default         { dict incr count other }
    }
}
set cells 0
foreach number [dict values $count] {
    incr cells $number
}

proc worst_of {label args} {
    set file $::out/slack_$label.txt
    report_checks {*}$args -format end > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {slack (-?[0-9.]+)} $text -> slack]} {
        return [format "%-16s %10.1f" $label $slack]
    }
    return [format "%-16s %10s" $label "no path"]
}

set summary [open $out/summary.txt w]
puts $summary "standard cells    $cells"
puts $summary "sram macros       $macros"
dict for {vt number} $count {
    puts $summary [format "%-16s %6d  %5.1f%%" $vt $number [expr {100.0 * $number / max(1, $cells)}]]
}
puts $summary "worst setup slack (ps) by group"
puts $summary [worst_of clk -to [all_registers -clock clk -data_pins]]
puts $summary [worst_of hclk -to [all_registers -clock hclk -data_pins]]
puts $summary [worst_of inputs -from [all_inputs]]
puts $summary [worst_of outputs -to [all_outputs]]
puts $summary [worst_of clk_to_hclk -from [all_registers -clock clk -clock_pins] -to [all_registers -clock hclk -data_pins]]
puts $summary [worst_of hclk_to_clk -from [all_registers -clock hclk -clock_pins] -to [all_registers -clock clk -data_pins]]
close $summary
