source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_stage 2_pdn

# CONSTRAINTS
# Every warning while the SDC is read means a constraint that matched nothing
# or could not be applied, and stops the stage.
tee -variable sdc_log [list read_sdc $func_sdc]
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
if {$sdc_warnings > 0 || [regexp -line {^\[ERROR} $sdc_log]} {
    fail "$sdc_warnings warnings while reading $func_sdc"
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PADDING
# Flops, full adders, XORs and four-input AOI and OAI cells keep one free site
# on each side through every legalization.
proc padded_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set padded 0
            foreach pattern $::padding_patterns {
                if {[string match $pattern $name]} {
                    set padded 1
                }
            }
            if {[regexp {^(AOI|OAI)} $name]} {
                set inputs 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        incr inputs
                    }
                }
                set padded [expr {$inputs == 4}]
            }
            if {$padded} {
                lappend masters $name
            }
        }
    }
    return $masters
}

set padded [padded_masters]
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
puts "padding: $padding_sites site on each side of [llength $padded] library cells"

# SPARE CELLS
# Placed and fixed before the functional cells, which then flow round them.
# The spare flops are stitched with the rest below.
spare_insert 0

# GLOBAL PLACEMENT
# scan_en is held from the placer's repairs, because its tree is built by
# location once the flops are placed.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# SCAN CHAINS
scan_stitch_chains
scan_buffer_enable
connect_supplies

# DETAILED PLACEMENT
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
detailed_placement
optimize_mirroring
check_placement

# UTILIZATION
# Cells, taps and macros over the core, and the same with the padding sites
# counted as occupied.
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set padding_area 0.0
set padded_cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set cell_area [expr {$cell_area + $width * $height}]
    if {[$master getName] in $padded} {
        set padding_area [expr {$padding_area + 2 * $padding_sites * $site_width * $height}]
        incr padded_cells
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set padded_utilization [expr {100.0 * ($cell_area + $padding_area) / $core_area}]
puts [format "utilization: %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $core_area]
puts [format "utilization with padding: %.1f%% (%d padded cells, %.0f um2 of padding)" \
    $padded_utilization $padded_cells $padding_area]

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -digits 1

# Worst slack of each group of registers: the unit that holds the register,
# and its pipeline stage where the name carries one (chain_s4, octant_e2).
set groups [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)/(D|SI)$} $name -> register]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    regsub -all {\[[0-9]+\]} $register "" register
    set unit "(top)"
    regexp {^(.*)\.[^.]*$} $register -> unit
    set stage ""
    regexp {_([se][0-9]+)(\$|_|$)} $register -> stage
    set key [string trim "$unit $stage"]
    if {![dict exists $groups $key] || $slack < [dict get $groups $key]} {
        dict set groups $key $slack
    }
}
puts "worst slack by register group (ps):"
foreach key [lsort [dict keys $groups]] {
    puts [format "  %-40s %8.1f" $key [dict get $groups $key]]
}

# CHECKS
# check_setup lists unconstrained endpoints and unclocked registers as warnings.
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -no_clock -verbose}
if {[regexp -line {^\[WARNING|^Warning} $setup_log]} {
    puts $setup_log
    fail "check_setup found unclocked or unconstrained endpoints"
}
set die [[block] getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
        fail "macro $name is not placed"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "macros: [llength $macros] inside the die, on grid, without overlap"
check_supplies

write_stage 3_place

# CONGESTION
# A global route after the database is written, for its congestion report only.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file [file join $layout_dir 3_place_congestion.rpt]
