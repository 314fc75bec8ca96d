source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_verilog $netlist
link_design $design

# OUTLINE
# Cells are counted with every flop at the size of its scan twin, so the
# outline holds after the swap below.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[scan_twin [$master getName]] ne ""} {
        set cell_area [expr {$cell_area + $scan_flop_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# Die width is aspect_ratio times its height, and the core is the die less
# the margin. Once the outline is frozen, the settings give the die.
set m $core_margin
set a $aspect_ratio
if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_width die_height
} else {
    set die_height [expr {(2*$m*(1+$a) + sqrt(pow(2*$m*(1+$a), 2) - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]
    set die_width  [expr {$a * $die_height}]
}

# The die is a whole number of reserved-track pitches each way, so that copies
# side by side keep the top level's tracks. The core fills it with whole rows
# and sites from the south-west margin.
set die_width   [expr {$outline_grid * round($die_width / $outline_grid)}]
set die_height  [expr {$outline_grid * round($die_height / $outline_grid)}]
set core_rows   [expr {int(($die_height - 2*$m) / $row_height + 1e-6)}]
set core_sites  [expr {int(($die_width - 2*$m) / $site_width + 1e-6)}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

puts [format "outline: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# The M6 and M7 tracks start half a reserved pitch in from the die edge, so the
# reserved pattern is the same in a copy that is mirrored or rotated by 180
# degrees. Only the offset across each layer's direction changes.
foreach layer_name $reserved_layers {
    set grid [[block] findTrackGrid [tech_layer $layer_name]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    odb::dbTrackGrid_destroy $grid
    if {[[tech_layer $layer_name] getDirection] eq "HORIZONTAL"} {
        set y_origin [dbu $reserved_track_offset]
    } else {
        set x_origin [dbu $reserved_track_offset]
    }
    make_tracks $layer_name -x_offset [microns $x_origin] -x_pitch [microns $x_step] \
        -y_offset [microns $y_origin] -y_pitch [microns $y_step]
}

set core_lx $m
set core_ly $m
set core_ux [expr {$m + $core_width}]
set core_uy [expr {$m + $core_height}]

# KEEP-OUT
lassign $keepout keep_lx keep_ly keep_ux keep_uy
create_blockage -region $keepout
foreach layer $keepout_layers {
    odb::dbObstruction_create [block] [tech_layer $layer] \
        [dbu $keep_lx] [dbu $keep_ly] [dbu $keep_ux] [dbu $keep_uy]
}

# Rows under the keep-out are cut back to its east edge, so that no rail
# and no cell lies inside it.
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $keep_uy] || [$box xMin] >= [dbu $keep_ux]} {
        continue
    }
    set name   [$row getName]
    set site_x [[$row getSite] getWidth]
    set orient [$row getOrient]
    set y      [$box yMin]
    set first  [expr {int(ceil(double([dbu $keep_ux] - [$box xMin]) / $site_x))}]
    set x      [expr {[$box xMin] + $first * $site_x}]
    set count  [expr {[$row getSiteCount] - $first}]
    set site_object [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create [block] $name $site_object $x $y $orient HORIZONTAL $count $site_x
}

# MACROS
# Every SRAM is placed under one VDD and one VSS strap of the M9 grid, so the
# macros sit on the strap pitch. sram_inset is the VDD strap's distance from
# the macro's west edge.
set sample_banks [macros_of $sram_master $sample_bank_match]
set twiddle_banks [macros_of $sram_master $twiddle_bank_match]
if {[llength $sample_banks] != 8 || [llength $twiddle_banks] != 3} {
    fail "expected 8 sample banks and 3 twiddle banks, found [llength $sample_banks] and [llength $twiddle_banks]"
}

set sram_master_object [[lindex $sample_banks 0] getMaster]
set sram_width  [microns [$sram_master_object getWidth]]
set sram_height [microns [$sram_master_object getHeight]]
set pitch       [lindex $strap_pitch 1]
set strap_zero  [expr {$core_lx + [vdd_strap_offset]}]
set sram_inset  [expr {($sram_width - $vss_strap_shift) / 2}]

proc slot_x {slot} {
    set x [expr {$::strap_zero + $slot * $::pitch - $::sram_inset}]
    return [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width) * $::site_width}]
}

proc first_slot {x} {
    return [expr {int(ceil(($x - $::strap_zero + $::sram_inset) / $::pitch - 1e-6))}]
}

# SAMPLE BANKS
# Four pairs along the south edge, MY on the west and R0 on the east, so that
# both pin edges face the channel between them.
set pair_slots  [expr {round(($sram_width + $bank_channel) / $pitch)}]
set next_pair   [expr {$pair_slots + int(ceil($sram_width / $pitch))}]
set first       [first_slot [expr {$keep_ux + $keepout_gap}]]
set last_right  [expr {[slot_x [expr {$first + 3 * $next_pair + $pair_slots}]] + $sram_width}]
if {$last_right > $core_ux} {
    fail [format "sample bank row ends at %.2f um, east of the core at %.2f um" $last_right $core_ux]
}
puts [format "sample banks: channel %.2f um, row %.2f to %.2f um" \
    [expr {$pair_slots * $pitch - $sram_width}] [slot_x $first] $last_right]

set bank_y $core_ly
foreach {west east} $sample_banks pair {0 1 2 3} {
    set slot [expr {$first + $pair * $next_pair}]
    place_macro -macro_name [$west getName] -location [list [slot_x $slot] $bank_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [slot_x [expr {$slot + $pair_slots}]] $bank_y] \
        -orientation R0 -exact
}

# TWIDDLE BANKS
# Three in the middle of the north side, each with a channel on its pin edge,
# set in from the edge to leave room for the north pins and the bus port.
set twiddle_slots [expr {round(($sram_width + $twiddle_channel) / $pitch)}]
set twiddle_y [expr {$core_ly + floor(($core_uy - $twiddle_setback - $sram_height - $core_ly) / $macro_grid) * $macro_grid}]
set middle [first_slot [expr {($core_lx + $core_ux - $sram_width) / 2.0}]]
foreach bank $twiddle_banks index {-1 0 1} {
    set x [slot_x [expr {$middle + $index * $twiddle_slots}]]
    place_macro -macro_name [$bank getName] -location [list $x $twiddle_y] -orientation R0 -exact
}

foreach bank [concat $sample_banks $twiddle_banks] {
    $bank setPlacementStatus FIRM
}

# TAPS AND HALOS
lassign $macro_halo halo_x halo_y
cut_rows -endcap_master $tap_master -halo_width_x $halo_x -halo_width_y $halo_y \
    -row_min_width $row_min_width
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# PINS
# A drop-in release takes the chip's pins as they were (pin_placement), each on
# its layer, shape and place; the pin placer is for a new outline only.
if {$pin_placement ne ""} {
    source $pin_placement
    set misplaced 0
    set listed 0
    set stream [open $pin_placement]
    while {[gets $stream line] >= 0} {
        if {![regexp {^place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}} $line -> name x y]} {
            continue
        }
        incr listed
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name of $pin_placement is no port of the design"
        }
        set box [$bterm getBBox]
        set at_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set at_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {abs($at_x - $x) > 0.0005 || abs($at_y - $y) > 0.0005} {
            puts "pin $name is at $at_x $at_y, not $x $y"
            incr misplaced
        }
    }
    close $stream
    set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [[block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {$misplaced > 0 || $signal_ports != $listed || $listed != $frozen_pin_count} {
        fail "$misplaced pins off their places; $signal_ports signal ports, $listed pins listed of $frozen_pin_count"
    }
    puts "pins: $frozen_pin_count placed as listed in $pin_placement"
} else {
    set pin_lx [expr {$keep_ux + $pin_corner_clearance}]
    set pin_ly [expr {$keep_uy + $pin_corner_clearance}]
    set bank_top [expr {$bank_y + $sram_height + $pin_corner_clearance}]
    set_io_pin_constraint -pin_names [get_ports $north_pins] \
        -region top:[expr {$pin_corner_clearance}]-[expr {$die_width - $pin_corner_clearance}]
    set_io_pin_constraint -pin_names [get_ports $west_pins] \
        -region left:${pin_ly}-[expr {$die_height - $pin_corner_clearance}]
    set_io_pin_constraint -pin_names [get_ports $east_pins] \
        -region right:${bank_top}-[expr {$die_height - $pin_corner_clearance}]

    # The clock root sits in the middle of the north edge.
    place_pin -pin_name clk -layer $vertical_pin_layer \
        -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

    # Scan ports sit at the heights of the chains' bands, south to north.
    set west_span [expr {$die_height - $pin_corner_clearance - $pin_ly}]
    set east_span [expr {$die_height - $pin_corner_clearance - $bank_top}]
    for {set k 0} {$k < $scan_chains} {incr k} {
        place_pin -pin_name scan_in\[$k\] -layer $horizontal_pin_layer -force_to_die_boundary \
            -location [list 0 [expr {$pin_ly + ($k + 0.5) * $west_span / $scan_chains}]]
        place_pin -pin_name scan_out\[$k\] -layer $horizontal_pin_layer -force_to_die_boundary \
            -location [list $die_width [expr {$bank_top + ($k + 0.5) * $east_span / $scan_chains}]]
    }

    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
        -corner_avoidance $pin_corner_clearance
}

# RESERVED TRACKS
# Every fifth M6 and M7 track is kept for the top level's wires. A routing
# obstruction one wire wide covers each of them across the die.
set die [[block] getDieArea]
foreach layer_name $reserved_layers {
    set layer [tech_layer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set count 0
    foreach position [reserved_tracks $layer_name] {
        if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create [block] $layer [$die xMin] [expr {$position - $half_width}] \
                [$die xMax] [expr {$position + $half_width}]
        } else {
            odb::dbObstruction_create [block] $layer [expr {$position - $half_width}] [$die yMin] \
                [expr {$position + $half_width}] [$die yMax]
        }
        incr count
    }
    puts "reserved tracks: $count on $layer_name"
}

# SCAN FLOPS
scan_swap_flops
connect_supplies

write_stage 1_floorplan
