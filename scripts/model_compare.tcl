# Environment: HANDOFF_DIR, MODEL_CORNER (slow, typical or fast) and MODEL_PART
# (model, then block). The model is timed in a wrapper, the block from its routed
# database with the parasitics that the model was written from.
source [file join [file dirname [info script]] .. flow common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(MODEL_CORNER)
set part $::env(MODEL_PART)
set model_lib [file join $handoff_dir ${design}_$corner.lib]
set model_figures [file join $handoff_dir model_compare_${corner}_model.txt]
set report_file [file join $handoff_dir model_compare_$corner.txt]

# COMPARED PORTS
# One input and one output of each interface, with the clock that times them.
set compared {
    bundle   clk  bundle_valid  bundle_ready
    AHB-Lite hclk hwrite        hreadyout
    s_axis   clk  s_axis_tvalid s_axis_tready
    m_axis   clk  m_axis_tready m_axis_tvalid
}
set periods {clk 1250 hclk 2500}

# Inputs that an engineering change joined, timed like the bus port's others
set added_inputs [expr {[info exists ::env(MODEL_ADDED_INPUTS)] ? $::env(MODEL_ADDED_INPUTS) : {}}]
set input_transition 20   ;# ps, data and clock ports
set output_load 5         ;# fF, the load of the functional constraints
set derate 0.05           ;# early and late, cells and nets, as in the functional constraints

# Both sessions time the ports alike: clocks propagated, port delays of zero and no
# uncertainty.
proc constrain_ports {} {
    dict for {clock period} $::periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_input_transition $::input_transition [all_inputs]
    set_load $::output_load [all_outputs]
    foreach {interface clock input output} $::compared {
        set_input_delay 0 -clock $clock [get_ports $input]
        set_output_delay 0 -clock $clock [get_ports $output]
    }
    foreach input $::added_inputs {
        set_input_delay 0 -clock hclk [get_ports $input]
    }
}

# With zero port delays, the period less the slack is the setup time at an input
# and the clock-to-output delay at an output, both counted from the clock port.
proc port_figures {} {
    set figures {}
    foreach {interface clock input output} $::compared {
        set period [dict get $::periods $clock]
        foreach {port direction} [list $input -from $output -to] {
            set paths [find_timing_paths $direction [get_ports $port] -path_delay max]
            if {[llength $paths] == 0} {
                fail "no timed path $direction $port"
            }
            set slack [get_property [lindex $paths 0] slack]
            dict set figures $port [format %.1f [expr {$period - $slack}]]
        }
    }
    foreach port $::added_inputs {
        set paths [find_timing_paths -from [get_ports $port] -path_delay max]
        if {[llength $paths] == 0} {
            fail "no timed path -from $port"
        }
        set slack [get_property [lindex $paths 0] slack]
        dict set figures $port [format %.1f [expr {[dict get $::periods hclk] - $slack}]]
    }
    return $figures
}

# MODEL
if {$part eq "model"} {
    read_liberty $model_lib
    set wrapper [file join $handoff_dir model_compare_$corner.v]
    set ports [concat [dict keys $periods] [lmap {interface clock input output} $compared {list $input $output}]]
    set ports [concat {*}$ports $added_inputs]
    # A bit of a bus brings in the whole bus, since the model's port is the bus.
    set declarations {}
    foreach port $ports {
        set base [regsub {\[[0-9]+\]$} $port ""]
        if {[dict exists $declarations $base]} {
            continue
        }
        set lib_port [get_lib_pins $design/$port]
        set range ""
        if {$base ne $port} {
            set width 0
            foreach lib_pin [get_lib_pins $design/*] {
                if {[regexp {^(.*)\[[0-9]+\]$} [get_property $lib_pin name] -> pin_base] && $pin_base eq $base} {
                    incr width
                }
            }
            set range "\[[expr {$width - 1}]:0\] "
        }
        dict set declarations $base "[get_property $lib_port direction] $range$base"
    }
    set stream [open $wrapper w]
    puts $stream "module model_top ([join [dict keys $declarations] {, }]);"
    dict for {base declaration} $declarations {
        puts $stream "  $declaration;"
    }
    puts $stream "  $design block ([join [lmap base [dict keys $declarations] {format .%s(%s) $base $base}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design model_top

    constrain_ports
    set stream [open $model_figures w]
    dict for {port value} [port_figures] {
        puts $stream "$port $value"
    }
    close $stream
    puts "model figures: $model_figures"
    exit
}

# BLOCK
if {$part ne "block"} {
    fail "MODEL_PART must be model or block, not $part"
}
if {![file exists $model_figures]} {
    fail "no model figures at $model_figures"
}
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]
read_db [file join $layout_dir $final_stage.odb]
read_spef [file join $handoff_dir $design.spef]

# Functional mode, as the model was written
set_case_analysis 0 [get_ports scan_en]
constrain_ports
set nominal_figures [port_figures]

set model [dict create]
set stream [open $model_figures]
while {[gets $stream line] >= 0} {
    dict set model {*}$line
}
close $stream

# CLOCK INSERTION
# Earliest and latest arrival at the register and SRAM clock pins of each clock,
# to set beside the model's clock tree path arcs.
set insertion {}
foreach clock [dict keys $periods] {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {[llength $late] == 0} {
        fail "no register clock pins on $clock"
    }
    dict set insertion $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# DERATED
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early [expr {1 - $derate}] $kind
    set_timing_derate -late [expr {1 + $derate}] $kind
}
set derated_figures [port_figures]

# REPORT
set lines {}
lappend lines "corner $corner"
lappend lines "model [file tail $model_lib]"
lappend lines "parasitics $design.spef"
lappend lines "input transition $input_transition ps, output load $output_load fF, port delays 0, no uncertainty"
lappend lines ""
lappend lines [format "%-9s %-14s %-16s %8s %8s %8s" interface port figure model block derated]
foreach {interface clock input output} $compared {
    foreach {port figure} [list $input setup $output clock-to-output] {
        lappend lines [format "%-9s %-14s %-16s %8.1f %8.1f %8.1f" $interface $port $figure \
            [dict get $model $port] [dict get $nominal_figures $port] [dict get $derated_figures $port]]
    }
}
foreach port $added_inputs {
    lappend lines [format "%-9s %-14s %-16s %8.1f %8.1f %8.1f" AHB-Lite $port setup \
        [dict get $model $port] [dict get $nominal_figures $port] [dict get $derated_figures $port]]
}
lappend lines ""
lappend lines [format "%-6s %-34s %9s %9s %9s" clock figure earliest latest spread]
dict for {clock values} $insertion {
    lassign $values early late
    lappend lines [format "%-6s %-34s %9.1f %9.1f %9.1f" $clock "register clock arrival, no derates" \
        $early $late [expr {$late - $early}]]
}
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
