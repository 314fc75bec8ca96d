# Setup paths of a placed or clocked database at the slow corner, one line for each
# endpoint, for scripts/stage_report.py:
#   SG_OUT.ends.tsv   every endpoint's worst path: slack, start and end, clocks,
#                     logic depth, cells by threshold voltage, smallest drive, and
#                     the path's cell and wire delay
#   SG_OUT.ports.tsv  the same for the worst path from each input port bit and to
#                     each output port bit, and across the two clocks
# Environment: SG_DB, SG_SDC, SG_TREE (1 once the clock tree is built), SG_OUT,
# SG_SPEF (optional; the placement estimate without it), SG_WIRES=0 (no parasitics
# at all, so that a second run shows how much of each path's delay the wires add).
source [file join [file dirname [info script]] .. flow settings.tcl]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: stage_groups: $name is not set"
        exit 1
    }
    return $::env($name)
}
set db_file [need SG_DB]
set sdc     [need SG_SDC]
set out     [need SG_OUT]
set tree    [need SG_TREE]
set spef    [expr {[info exists ::env(SG_SPEF)] ? $::env(SG_SPEF) : ""}]

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built $tree
read_sdc $sdc
source $platform_dir/setRC.tcl
set wires [expr {[info exists ::env(SG_WIRES)] ? $::env(SG_WIRES) : 1}]
if {!$wires} {
    set parasitics none
} elseif {$spef ne ""} {
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}
report_worst_slack -max -digits 1
report_tns -max -digits 1

proc ps {seconds} {
    if {$seconds eq "" || $seconds eq "INF" || abs($seconds) > 1e-6} {
        return ""
    }
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Depth, threshold voltages, drive and delays along one path, from the launching
# register's output or the input port on.
proc path_row {path_end} {
    set depth 0
    set vt [dict create L 0 R 0 SL 0]
    set drive ""
    set weak 0
    set cell_delay 0.0
    set wire_delay 0.0
    set index 0
    foreach point [$path_end points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$index > 0} {
            set step [expr {$arrival - $previous_arrival}]
            if {[$pin is_top_level_port] || ![$pin is_driver]} {
                set wire_delay [expr {$wire_delay + $step}]
            } else {
                set cell_delay [expr {$cell_delay + $step}]
                set master [get_property [$pin instance] ref_name]
                incr depth
                if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
                    dict incr vt $flavor
                }
                if {[regexp {x(\d+)} $master -> size]} {
                    if {$drive eq "" || $size < $drive} {
                        set drive $size
                    }
                    if {$size <= 1} {
                        incr weak
                    }
                }
            }
        }
        set previous_arrival $arrival
        incr index
    }
    set start [$path_end startpoint]
    set end [$path_end pin]
    set launch [$path_end source_clk]
    set capture [$path_end target_clk]
    return [list [get_full_name $end] [get_full_name $start] \
        [expr {$launch eq "NULL" ? "" : [sta::get_name $launch]}] [expr {$capture eq "NULL" ? "" : [sta::get_name $capture]}] \
        [ps [$path_end slack]] [ps [$path_end data_arrival_time]] $depth \
        [dict get $vt L] [dict get $vt R] [dict get $vt SL] $drive $weak [ps $cell_delay] [ps $wire_delay]]
}

set header [join {end start launch_clock capture_clock slack arrival depth lvt rvt slvt smallest_drive x1_cells cell_delay wire_delay} \t]

# EVERY ENDPOINT
set ends_out [open $out.ends.tsv w]
puts $ends_out "# parasitics $parasitics"
puts $ends_out $header
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $ends_out [join [path_row $path_end] \t]
    incr count
}
close $ends_out
puts "stage_groups: $count endpoints"

# PORTS AND CROSSINGS
set ports_out [open $out.ports.tsv w]
puts $ports_out "# parasitics $parasitics"
puts $ports_out "kind\t$header"
foreach {kind query} [list \
        input [list -from [all_inputs]] \
        output [list -to [all_outputs]] \
        clk_to_hclk [list -from [get_clocks clk] -to [get_clocks hclk]] \
        hclk_to_clk [list -from [get_clocks hclk] -to [get_clocks clk]]] {
    set number 0
    foreach path_end [find_timing_paths {*}$query -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $ports_out "$kind\t[join [path_row $path_end] \t]"
        incr number
    }
    puts "stage_groups: $number $kind paths"
}
close $ports_out
