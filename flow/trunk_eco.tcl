source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 5_2_route
set ::clock_tree_built 1
read_constraints
setup_layout_session
hold_trunks_to_layers

# TRUNK WIRES BELOW M6
# The router may step a trunk net down to M4 and M5 to change M6 tracks where
# supply stacks take the M6 and M7 tracks beside a reserved one. Any trunk metal
# below M6 away from the net's own cells and ports is such a detour. Its net is routed
# again with M2 to M5 blocked over the detour, and the blockage is taken away
# afterwards.
set trunk_level [[tech_layer [lindex [split $clock_layers -] 0]] getRoutingLevel]

proc trunk_detours {} {
    global trunk_nets trunk_level trunk_access_margin
    set detours [dict create]
    foreach net $trunk_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set areas {}
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            lappend areas [list [expr {[$box xMin] - [dbu $trunk_access_margin]}] [expr {[$box yMin] - [dbu $trunk_access_margin]}] \
                [expr {[$box xMax] + [dbu $trunk_access_margin]}] [expr {[$box yMax] + [dbu $trunk_access_margin]}]]
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level == 0 || $level >= $trunk_level} {
                continue
            }
            set inside 0
            foreach area $areas {
                lassign $area left bottom right top
                if {[$shape xMin] >= $left && [$shape yMin] >= $bottom && [$shape xMax] <= $right && [$shape yMax] <= $top} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                dict lappend detours [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $detours
}

set detours [trunk_detours]
puts "trunk detours: [dict size $detours] nets with metal below [lindex [split $clock_layers -] 0] away from their cells and ports"

set blockages {}
set margin [dbu $trunk_detour_margin]
dict for {net_name boxes} $detours {
    odb::dbWire_destroy [[[block] findNet $net_name] getWire]
    foreach box $boxes {
        lassign $box left bottom right top
        for {set level 2} {$level < $trunk_level} {incr level} {
            lappend blockages [odb::dbObstruction_create [block] [[ord::get_db_tech] findRoutingLayer $level] \
                [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
        }
    }
    puts "trunk detour: $net_name routed again, [llength $boxes] shapes, the first at [lrange [lindex $boxes 0] 0 1]"
}

if {[dict size $detours] > 0} {
    set drc_report [file join $layout_dir 5_3_trunks_drc.rpt]
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -droute_end_iter $detail_route_end_iteration \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    tee -variable check_log [list detailed_route -check_only -output_drc $drc_report -verbose 1]
    if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
        fail "the router's check gave no count of violations"
    }
    puts "router: $violations violations with the blockages taken away"

    # The blockages can hem in the pins of cells beside a detour, where the
    # router leaves a violation that it clears once they are gone.
    if {$violations > 0} {
        detailed_route -output_drc $drc_report -droute_end_iter $detail_route_end_iteration \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        tee -variable check_log [list detailed_route -check_only -output_drc $drc_report -verbose 1]
        if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
            fail "the router's check gave no count of violations"
        }
        puts "router: $violations violations after a second pass"
    }
    if {$violations > 0} {
        fail "$violations routing violations after the trunk repair, see $drc_report"
    }
    set left [trunk_detours]
    if {[dict size $left] > 0} {
        fail "[dict size $left] trunk nets still have metal below [lindex [split $clock_layers -] 0] away from their cells: [dict keys $left]"
    }
}
write_stage 5_3_trunks
