source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

# RESERVED TRACKS
# pdngen drops every via that touches an obstruction. Under a reserved M6 track
# that removes every stack of a rail, and the rail is left unfed, so the
# obstructions are lifted while the grid is built and put back afterwards.
set reserved {}
set lifted {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $reserved_layers} {
        continue
    }
    if {[[tech_layer $layer] getDirection] eq "HORIZONTAL"} {
        dict lappend reserved $layer [$box yCenter]
    } else {
        dict lappend reserved $layer [$box xCenter]
    }
    lappend lifted [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
foreach layer $reserved_layers {
    dict set reserved $layer [lsort -integer [dict get $reserved $layer]]
}
set reserved_pitch [expr {[lindex [dict get $reserved M6] 1] - [lindex [dict get $reserved M6] 0]}]
puts "power grid: [llength $lifted] reserved-track obstructions lifted"

# CORE GRID
set core [[block] getCoreArea]
set first_row ""
foreach row [[block] getRows] {
    if {$first_row eq "" || [[$row getBBox] yMin] < [[$first_row getBBox] yMin]} {
        set first_row $row
    }
}
set ground_below [expr {[$first_row getOrient] eq "R0"}]

lassign $strap_pitch pitch_m8 pitch_m9
set vdd_m9 [vdd_strap_offset]
set vss_m9 [expr {$vdd_m9 + $vss_strap_shift}]

# M8 straps run midway between two rails, where they clear the stacks of both nets.
set vdd_m8 [expr {$row_height * ($ground_below ? 1.5 : 0.5)}]
set vss_m8 [expr {$vdd_m8 + $row_height * 17}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_v
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_h -width $m8_strap_width -pitch $pitch_m8 -offset $vdd_m8 -nets VDD
add_pdn_stripe -grid core -layer $strap_layer_h -width $m8_strap_width -pitch $pitch_m8 -offset $vss_m8 -nets VSS
add_pdn_stripe -grid core -layer $strap_layer_v -width $strap_width -pitch $pitch_m9 -offset $vdd_m9 -nets VDD
add_pdn_stripe -grid core -layer $strap_layer_v -width $strap_width -pitch $pitch_m9 -offset $vss_m9 -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer_v] -cut_pitch $cut_pitch_stack
add_pdn_connect -grid core -layers [list $strap_layer_h $strap_layer_v] -cut_pitch $cut_pitch_m8_m9

# SRAM GRIDS
# The floorplan puts one VDD and one VSS strap of the core grid over each
# SRAM. Stacks join them to its M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_connect -grid sram -layers [list M4 $strap_layer_v] -cut_pitch $cut_pitch_stack

connect_supplies
pdngen

# STACKS ON RESERVED TRACKS
# A stack whose M6 landing falls on a reserved track, or too near it, has its
# upper vias moved along the rail's cross direction to the nearest free place,
# and the layer above the rail or stripe is extended as a jog to meet them.
set clearance [expr {[[tech_layer M6] getWidth] / 2 + [dbu $reserved_spacing]}]
set m6_tracks [dict get $reserved M6]

proc shift_choices {low high} {
    # shifts of the span [low high] that clear every reserved M6 track, nearest first
    foreach track $::m6_tracks {
        if {$high > $track - $::clearance && $low < $track + $::clearance} {
            set up [expr {$track + $::clearance - $low}]
            set down [expr {$track - $::clearance - $high}]
            return [expr {abs($up) < abs($down) ? [list $up $down] : [list $down $up]}]
        }
    }
    return {}
}

# The rule deck asks 80 nm between an M8 landing and the end of an M8 strap
# (an edge of 80 to 120 nm), which the router's LEF does not know, and a shift
# toward a strap can bring the stack's V8 cut too near the strap's own. A stack
# whose landing would come nearer than 80 nm to any M8 strap is moved away from
# it in the same way.
set m8_spacing [dbu $m8_landing_spacing]
set m8_strap_min_length 1.0
set m8_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $strap_layer_h
                    && [$shape getDX] > [dbu $m8_strap_min_length]} {
                lappend m8_straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}

proc m8_clear {left bottom right top} {
    return [expr {[m8_escapes $left $bottom $right $top] eq ""}]
}

proc m8_escapes {left bottom right top} {
    # shifts that take the landing [left bottom right top] clear of each strap it is near
    set escapes {}
    foreach strap $::m8_straps {
        lassign $strap strap_left strap_bottom strap_right strap_top
        if {$top <= $strap_bottom - $::m8_spacing || $bottom >= $strap_top + $::m8_spacing} {
            continue
        }
        if {$right <= $strap_left - $::m8_spacing || $left >= $strap_right + $::m8_spacing} {
            continue
        }
        lappend escapes [expr {$strap_bottom - $::m8_spacing - $top}]
        lappend escapes [expr {$strap_top + $::m8_spacing - $bottom}]
    }
    return $escapes
}

proc m6_clear {low high} {
    return [expr {[shift_choices $low $high] eq ""}]
}

set moved 0
set dropped 0
foreach net_name {VDD VSS} {
    set stacks [dict create]
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set bottom [[$shape getTechVia] getBottomLayer]
                } else {
                    set bottom [$via getBottomLayer]
                }
                if {[$bottom getRoutingLevel] < 2} {
                    continue
                }
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level < 3 || $level > 8} {
                    continue
                }
            }
            dict lappend stacks "[$shape xCenter],[$shape yCenter]" $shape
        }
    }
    dict for {key shapes} $stacks {
        set low ""
        set high ""
        set m8_low ""
        set m8_high ""
        set m8_left ""
        set m8_right ""
        set bottom_level 99
        foreach shape $shapes {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                set bottom [expr {$via eq "NULL" ? [[$shape getTechVia] getBottomLayer] : [$via getBottomLayer]}]
                set bottom_level [expr {min($bottom_level, [$bottom getRoutingLevel])}]
                foreach box [$shape getViaBoxes] {
                    set box_layer [[$box getTechLayer] getName]
                    if {$box_layer eq "M6"} {
                        set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
                        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
                    } elseif {$box_layer eq $strap_layer_h} {
                        set m8_low   [expr {$m8_low eq "" ? [$box yMin] : min($m8_low, [$box yMin])}]
                        set m8_high  [expr {$m8_high eq "" ? [$box yMax] : max($m8_high, [$box yMax])}]
                        set m8_left  [expr {$m8_left eq "" ? [$box xMin] : min($m8_left, [$box xMin])}]
                        set m8_right [expr {$m8_right eq "" ? [$box xMax] : max($m8_right, [$box xMax])}]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "M6"} {
                set low  [expr {$low eq "" ? [$shape yMin] : min($low, [$shape yMin])}]
                set high [expr {$high eq "" ? [$shape yMax] : max($high, [$shape yMax])}]
            }
        }
        if {$low eq ""} {
            continue
        }
        # Candidate shifts: none, those that clear the reserved track, those that
        # clear a strap end, and the track shifts again from each of the latter.
        set choices [list 0 {*}[shift_choices $low $high]]
        if {$m8_low ne ""} {
            foreach escape [m8_escapes $m8_left $m8_low $m8_right $m8_high] {
                lappend choices $escape
                foreach choice [shift_choices [expr {$low + $escape}] [expr {$high + $escape}]] {
                    lappend choices [expr {$escape + $choice}]
                }
            }
        }
        set dy ""
        foreach choice [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} $choices] {
            if {![m6_clear [expr {$low + $choice}] [expr {$high + $choice}]]} {
                continue
            }
            if {$m8_low eq "" || [m8_clear $m8_left [expr {$m8_low + $choice}] $m8_right [expr {$m8_high + $choice}]]} {
                set dy $choice
                break
            }
        }
        if {$dy ne "" && $dy == 0} {
            continue
        }

        # With no clear place the stack is left out, and the rail is fed by its
        # other stacks.
        if {$dy eq ""} {
            foreach shape $shapes {
                odb::dbSBox_destroy $shape
            }
            incr dropped
            continue
        }
        set jog_level [expr {$bottom_level + 1}]
        set jog_low ""
        set jog_high ""
        set jog_left ""
        set jog_right ""
        set swire ""
        foreach shape $shapes {
            set swire [$shape getSWire]
            set type [$shape getWireShapeType]
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                set bottom [expr {$via eq "NULL" ? [[$shape getTechVia] getBottomLayer] : [$via getBottomLayer]}]
                foreach box [$shape getViaBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] == $jog_level} {
                        set jog_low   [expr {$jog_low eq "" ? [$box yMin] : min($jog_low, [$box yMin])}]
                        set jog_high  [expr {$jog_high eq "" ? [$box yMax] : max($jog_high, [$box yMax])}]
                        set jog_left  [expr {$jog_left eq "" ? [$box xMin] : min($jog_left, [$box xMin])}]
                        set jog_right [expr {$jog_right eq "" ? [$box xMax] : max($jog_right, [$box xMax])}]
                    }
                }
                if {[$bottom getRoutingLevel] < $jog_level} {
                    continue
                }
                lassign [$shape getViaXY] x y
                if {$via eq "NULL"} {
                    odb::dbSBox_create $swire [$shape getTechVia] $x [expr {$y + $dy}] $type
                } else {
                    odb::dbSBox_create $swire $via $x [expr {$y + $dy}] $type
                }
            } else {
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] == $jog_level} {
                    set jog_low   [expr {$jog_low eq "" ? [$shape yMin] : min($jog_low, [$shape yMin])}]
                    set jog_high  [expr {$jog_high eq "" ? [$shape yMax] : max($jog_high, [$shape yMax])}]
                    set jog_left  [expr {$jog_left eq "" ? [$shape xMin] : min($jog_left, [$shape xMin])}]
                    set jog_right [expr {$jog_right eq "" ? [$shape xMax] : max($jog_right, [$shape xMax])}]
                    continue
                }
                odb::dbSBox_create $swire $layer [$shape xMin] [expr {[$shape yMin] + $dy}] \
                    [$shape xMax] [expr {[$shape yMax] + $dy}] $type
            }
            odb::dbSBox_destroy $shape
        }
        set jog_layer [[ord::get_db_tech] findRoutingLayer $jog_level]
        odb::dbSBox_create $swire $jog_layer $jog_left [expr {min($jog_low, $jog_low + $dy)}] \
            $jog_right [expr {max($jog_high, $jog_high + $dy)}] STRIPE
        incr moved
    }
}
puts "power grid: $moved stacks moved off reserved M6 tracks or away from M8 straps, $dropped left out for lack of a clear place"

foreach item $lifted {
    lassign $item layer x1 y1 x2 y2
    odb::dbObstruction_create [block] [tech_layer $layer] $x1 $y1 $x2 $y2
}

# CHECKS
# No supply shape on M6 or M7 may come within the clearance of a reserved track.
set blocked 0
foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            set boxes [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $reserved_layers} {
                    continue
                }
                set horizontal [expr {$layer eq "M6"}]
                set low  [expr {$horizontal ? [$box yMin] : [$box xMin]}]
                set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
                foreach track [dict get $reserved $layer] {
                    if {$high > $track - $clearance && $low < $track + $clearance} {
                        incr blocked
                        if {$blocked <= 10} {
                            puts "supply shape on reserved $layer track at [microns $track]: [microns [$box xMin]] [microns [$box yMin]]"
                        }
                        break
                    }
                }
            }
        }
    }
}
if {$blocked > 0} {
    fail "$blocked supply shapes on reserved M6 or M7 tracks"
}
puts "power grid: no supply shape on a reserved track"

# Every SRAM has a VDD and a VSS strap over it, each with stacks down to the
# SRAM's supply stripes.
foreach sram [macros_of $sram_master *] {
    set box [$sram getBBox]
    foreach net_name {VDD VSS} {
        set straps 0
        set stacks 0
        foreach swire [[[block] findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M4" && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                        incr stacks
                    }
                } elseif {[[$shape getTechLayer] getName] eq $strap_layer_v && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
                    incr straps
                }
            }
        }
        if {$straps != 1 || $stacks == 0} {
            fail "[$sram getName] has $straps $net_name straps and $stacks stacks over it"
        }
    }
}
puts "power grid: one VDD and one VSS strap with stacks over each SRAM"

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} result]} {
        fail "power grid of $net_name is not connected: $result"
    }
}
check_supplies

# The platform gives M8 and M9 no resistance, which stops a drop analysis of
# this grid. The extraction rules' values are kept in the database.
set_layer_rc -layer M8 -resistance $layer_rc_m8
set_layer_rc -layer M9 -resistance $layer_rc_m9

write_stage 2_pdn
