# HOLD ANALYSIS
# Reads a routed database in one mode at one corner, on extracted parasitics
# (HA_SPEF) or on the placement estimate (no HA_SPEF), and writes two tables:
#   HA_OUT.cells.tsv  every hold-repair cell, with the worst hold path through
#                     its output, the delay that the repair cells add to that
#                     path, and what the path starts and ends at
#   HA_OUT.ends.tsv   every endpoint with a hold check, with its slack, data
#                     arrival and the launch and capture clock arrivals
# scripts/hold_report.py reads them. One corner is loaded in each session.
#   HA_OUT.buffers.tsv with HA_BUFFER_PATTERN, every buffer of that name with
#                     the worst setup slack through it, its delay and its loads
# Environment: HA_DB, HA_SDC, HA_CORNER (slow or fast), HA_OUT, HA_SPEF (optional),
# HA_EXTRACT=1 (the layout's own extraction in place of a SPEF), HA_REPAIR_PATTERN
# (instance names of the repair cells, default hold*), HA_BUFFER_PATTERN (optional).
source [file join [file dirname [info script]] .. flow settings.tcl]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: hold_analysis: $name is not set"
        exit 1
    }
    return $::env($name)
}
set db_file [need HA_DB]
set sdc     [need HA_SDC]
set corner  [need HA_CORNER]
set out     [need HA_OUT]
set spef    [expr {[info exists ::env(HA_SPEF)] ? $::env(HA_SPEF) : ""}]
set repair_pattern [expr {[info exists ::env(HA_REPAIR_PATTERN)] ? $::env(HA_REPAIR_PATTERN) : "hold*"}]

switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { puts "ERROR: hold_analysis: corner $corner is not slow or fast"; exit 1 }
}
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $layer_rc_m8
set_layer_rc -layer M9 -resistance $layer_rc_m9
if {$spef ne ""} {
    read_spef $spef
    set parasitics extracted
} elseif {[info exists ::env(HA_EXTRACT)] && [string is true -strict $::env(HA_EXTRACT)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set parasitics layout_extraction
} else {
    estimate_parasitics -placement
    set parasitics placement
}
report_worst_slack -min -digits 1
report_tns -min -digits 1

proc ps {seconds} {
    if {$seconds eq "" || $seconds eq "INF" || abs($seconds) > 1e-6} {
        return ""
    }
    return [format %.2f [expr {$seconds * 1e12}]]
}

# The clock net at an instance's clock pin, the leaf of the tree that clocks it.
proc clock_leaf {pin} {
    if {[$pin is_top_level_port]} {
        return "port"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                return [$net getName]
            }
        }
    }
    return "none"
}

proc clock_pin_of {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
            return [get_pins [get_full_name [$pin instance]]/[$mterm getName]]
        }
    }
    return ""
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set port [get_property $pin lib_pin_name]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[regexp {^SDF} $master]} {
        return "flop.$port"
    }
    if {[regexp {^DFF} $master]} {
        return "flop.$port"
    }
    if {[regexp {^(DLL|DHL)} $master]} {
        return "latch.$port"
    }
    if {[regexp {^ICG} $master]} {
        return "gate.$port"
    }
    return "cell.$port"
}

proc path_row {path_end} {
    set start [$path_end startpoint]
    set end [$path_end pin]
    set repair_delay 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point [$path_end points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {![$pin is_top_level_port] && $previous ne ""} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[string match $::repair_pattern [$inst getName]] && [$pin is_driver]} {
                set repair_delay [expr {$repair_delay + $arrival - $previous_arrival}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return [list [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
        [sta::get_name [$path_end source_clk]] [sta::get_name [$path_end target_clk]] \
        [clock_leaf $start] [clock_leaf $end] [ps [$path_end slack]] [ps $repair_delay]]
}

# REPAIR CELLS
set cells_out [open $out.cells.tsv w]
puts $cells_out [join {cell master parasitics slack start start_kind end end_kind launch_clock capture_clock launch_leaf capture_leaf path_slack repair_delay} \t]
set count 0
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $repair_pattern $name]} {
        continue
    }
    incr count
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set slack [format %.2f $slack]
    } else {
        set slack ""
    }
    set path_end [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        incr untimed
        puts $cells_out [join [list $name [[$inst getMaster] getName] $parasitics "" {*}[lrepeat 10 ""]] \t]
        continue
    }
    puts $cells_out [join [list $name [[$inst getMaster] getName] $parasitics $slack {*}[path_row $path_end]] \t]
}
close $cells_out
puts "hold_analysis: $count repair cells, $untimed with no hold path in this mode"

# ENDPOINTS
set ends_out [open $out.ends.tsv w]
puts $ends_out [join {end end_kind parasitics slack data_arrival launch_latency capture_latency crpr start start_kind launch_leaf capture_leaf} \t]
set ends 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained]} {
        continue
    }
    set start [$path_end startpoint]
    set end [$path_end pin]
    # The launch clock's early arrival at the starting register's clock pin
    set launch ""
    set clock_pin [clock_pin_of $start]
    if {$clock_pin ne ""} {
        set arrival [get_property $clock_pin arrival_min_rise]
        if {[string is double -strict $arrival]} {
            set launch [format %.2f $arrival]
        }
    }
    puts $ends_out [join [list [get_full_name $end] [pin_kind $end] $parasitics [ps [$path_end slack]] \
        [ps [$path_end data_arrival_time]] $launch [ps [$path_end target_clk_delay]] \
        [ps [$path_end crpr]] [get_full_name $start] [pin_kind $start] [clock_leaf $start] [clock_leaf $end]] \t]
    incr ends
}
close $ends_out
puts "hold_analysis: $ends endpoints with a hold check"

# BUFFERS ON LATE PATHS
if {[info exists ::env(HA_BUFFER_PATTERN)] && $::env(HA_BUFFER_PATTERN) ne ""} {
    set buffers_out [open $out.buffers.tsv w]
    puts $buffers_out [join {cell master slack delay loads wire_um} \t]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $::env(HA_BUFFER_PATTERN) $name]} {
            continue
        }
        set output [get_pins $name/Y]
        set slack [get_property $output slack_max]
        set slack [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : ""}]
        set delay ""
        set path_end [lindex [find_timing_paths -through $output -path_delay max -group_path_count 1] 0]
        if {$path_end ne "" && ![$path_end is_unconstrained]} {
            set previous ""
            foreach point [$path_end points] {
                set pin [$point pin]
                if {$previous ne "" && [get_full_name $pin] eq "$name/Y"} {
                    set delay [format %.2f [expr {([$point arrival] - $previous) * 1e12}]]
                }
                set previous [$point arrival]
            }
        }
        set net [[$inst findITerm Y] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set box [expr {$net eq "NULL" ? "" : [$net getTermBBox]}]
        set wire ""
        if {$box ne "" && $box ne "NULL"} {
            set wire [format %.1f [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
        }
        puts $buffers_out [join [list $name [[$inst getMaster] getName] $slack $delay $loads $wire] \t]
    }
    close $buffers_out
}
